# Parasitics of the hand-off views, extracted from the final DEF

set platform $::env(PLATFORM_DIR)
set views $::env(RESULTS)/views
file mkdir $views

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(RESULTS)/6_final.def

# Via resistances of the platform on the cut layers. set_layer_rc takes its
# units from a library, so one is read for them alone.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

# One model of the rules, as in sign-off. The views carry this one file for
# SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/scd_top.spef
