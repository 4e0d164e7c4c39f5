name,figure,value
scd_top,hold_slack_ns,0.004182
scd_top,period_ns,0.7407
scd_top,setup_slack_ns,0.042669
