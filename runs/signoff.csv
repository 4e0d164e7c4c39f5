name,figure,value
scd_top,bench_in_bits_per_cycle,640
scd_top,bench_out_peak_bits_per_cycle,128
scd_top,bench_workload_window_end_ns,18602.1
scd_top,bench_workload_window_start_ns,15642.1
scd_top,cell_area_um2,17272.8
scd_top,core_area_um2,56843.8
scd_top,die_area_um2,59047.8
scd_top,excepted_endpoints,348
scd_top,exceptions,14
scd_top,hold_slack_ns,0.004024
scd_top,max_delays_ns,0.7407
scd_top,period_ns,0.7407
scd_top,power_mw,243.256
scd_top,setup_slack_ns,0.03558
scd_top,synth_cells,77875
scd_top,timed_endpoints,123988
scd_top,wire_length_um,1.2805e+06
scd_top_sc8,bench_in_bits_per_cycle,640
scd_top_sc8,bench_out_peak_bits_per_cycle,128
scd_top_sc8,bench_workload_window_end_ns,18602.1
scd_top_sc8,bench_workload_window_start_ns,15642.1
scd_top_sc8,cell_area_um2,19368.6
scd_top_sc8,core_area_um2,64547.1
scd_top_sc8,die_area_um2,66938.4
scd_top_sc8,excepted_endpoints,348
scd_top_sc8,exceptions,14
scd_top_sc8,hold_slack_ns,0.004638
scd_top_sc8,max_delays_ns,0.7407
scd_top_sc8,period_ns,0.7407
scd_top_sc8,power_mw,274.019
scd_top_sc8,setup_slack_ns,0.017105
scd_top_sc8,synth_cells,89293
scd_top_sc8,timed_endpoints,138344
scd_top_sc8,wire_length_um,1.42085e+06
scd_top_sc8_status_summary,bench_in_bits_per_cycle,640
scd_top_sc8_status_summary,bench_out_peak_bits_per_cycle,128
scd_top_sc8_status_summary,bench_workload_window_end_ns,18602.1
scd_top_sc8_status_summary,bench_workload_window_start_ns,15642.1
scd_top_sc8_status_summary,cell_area_um2,19368.6
scd_top_sc8_status_summary,core_area_um2,64547.1
scd_top_sc8_status_summary,die_area_um2,66938.4
scd_top_sc8_status_summary,excepted_endpoints,348
scd_top_sc8_status_summary,exceptions,14
scd_top_sc8_status_summary,hold_slack_ns,0.004282
scd_top_sc8_status_summary,max_delays_ns,0.7407
scd_top_sc8_status_summary,period_ns,0.7407
scd_top_sc8_status_summary,power_mw,274.022
scd_top_sc8_status_summary,setup_slack_ns,0.009834
scd_top_sc8_status_summary,synth_cells,89100
scd_top_sc8_status_summary,timed_endpoints,138344
scd_top_sc8_status_summary,wire_length_um,1.42193e+06
