# SS model renamed as the FF model, as if the slow corner had been written into the fast view
s/^library (scd_top_SS) {$/library (scd_top_FF) {/
