# Filler cells, final views and the GDS of 5_leakage (or of the stage that FINISH_FROM names)

set ::clock_tree_built 1
set routed 5_leakage
if {[info exists ::env(FINISH_FROM)]} {
  set routed $::env(FINISH_FROM)
}
set checkpoint $::env(RESULTS)/$routed.odb
source flow/common.tcl
source flow/stage_reports.tcl
set reports $results/reports

# Fillers only: decap cells placed after routing can break the spacing to
# wires that are already there. Each gap takes fillers of the threshold
# voltage of the cells around it.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells $fillers $results/6_final.v

# Router rules on the filled layout
drt::check_drc -output_file $reports/6_final_drc.rpt
set report [open $reports/6_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
write_report $reports/6_final_area.txt {report_design_area}
write_report $reports/6_final_cells.txt {report_cell_usage -verbose}
set summary [open $reports/6_final_summary.txt w]
puts $summary "# Summary of 6_final, written by flow/finish.tcl"
puts $summary "router_violations $violations"
close $summary
puts "finish: $violations router violations after fill"

# GDS: the DEF streamed with the kit's layer map and cell layouts. The SRAM
# has no layout in the kit and stays an empty black box.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x64.lef
set cell_layouts {}
foreach vt {R L SL} {
  lappend cell_layouts $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
puts [exec -ignorestderr $python flow/gds_merge.py $results/6_final.def $results/6_final.gds $platform/KLayout/asap7.lyt \
  {*}$lefs --cells {*}$cell_layouts --black-box fakeram_256x64]
