# SS model renamed as the TT model, as if the slow corner had been written into the typical view
s/^library (scd_top_SS) {$/library (scd_top_TT) {/
