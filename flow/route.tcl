# Global and detailed routing, and timing on extracted wires

set corners {slow fast}
set ::clock_tree_built 1
set checkpoint $::env(RESULTS)/4_cts.odb
source flow/common.tcl
source flow/stage_reports.tcl
source flow/hooks.tcl
set reports $results/reports

# Stops the stage if the last global route left a gcell edge more than one
# track over its adjusted capacity. The adjustments below hold back 8 to 25 %
# of every layer, and edges one track over have routed clean so far
# (run 13 left one at the west side of channel 2, with no router violation).
# The router writes its congestion report only when some edge is over, and
# lists each such edge.
proc stop_on_overflow {file} {
  if {![file exists $file]} {
    return
  }
  set report [open $file]
  set text [read $report]
  close $report
  set edges [regexp -all -line {^violation type:} $text]
  set figures [regexp -all -inline -line {capacity:(\d+) usage:(\d+)} $text]
  if {[llength $figures] != 3 * $edges} {
    error "route: $edges congested edges in $file, but [expr {[llength $figures] / 3}] with capacity and usage"
  }
  set over 0
  foreach {match capacity usage} $figures {
    if {$usage > $capacity + 1} {
      incr over
    }
  }
  if {$over > 0} {
    error "route: global route overflows on $over gcell edges by more than one track, listed in $file"
  }
  if {$edges > 0} {
    puts "route: $edges gcell edges one track over their adjusted capacity, listed in $file"
  }
}

# Global route
# M2 and M3 keep a quarter of their tracks for the way into cell pins. M4
# to M7 hold no cell pins and keep 12 %. Over the macro field M6 is the one
# free horizontal layer, and the pass-through takes about half of it in
# straight runs, so M6 keeps 8 %. At 20 % on M4 to M7 the global route
# overflowed by one track on some 70 edges, yet the detailed router left no
# violation there. With the SRAM registers in the channels, 15 % and 10 %
# left three edges one track over at the west side of channel 2, where the
# write data enters from the north band over the macro.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.12
set_global_routing_layer_adjustment M6 0.08
global_route -allow_congestion -verbose

# Repair on global routes
# Slew with the scan_en tree included, as after the clock tree, then setup
# at the slow corner and hold at the fast one with the same margin as after
# the tree. New and resized cells are placed, then their nets routed again,
# and it is that route, which the detailed router follows, that must have
# no overflow.
set hold_margin 4
estimate_parasitics -global_routing
read_constraints 5_route_global
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
set hold_options {}
source_hook hold_repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
file delete $reports/5_route_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/5_route_congestion.rpt
stop_on_overflow $reports/5_route_congestion.rpt
check_placement -verbose
source_hook route_global
write_stage_summary 5_route_global

# Detailed route on M2 to M7
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
source_hook route_detailed
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/5_route.odb
write_def $results/5_route.def
write_verilog $results/5_route.v

# Router violations and antennas
if {![file exists $reports/5_route_drc.rpt]} {
  error "route: the router wrote no violation report"
}
set report [open $reports/5_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/5_route_antennas.txt]

# Timing on extracted wires at both corners
read_extracted_parasitics $results/5_route.spef 5_route
write_stage_summary 5_route
source flow/hold_classes.tcl
write_hold_classes $reports/5_route_hold_classes.txt
set summary [open $reports/5_route_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
puts "route: $violations router violations, $antennas antenna violations"

write_report $reports/5_route_setup.txt {report_checks -path_delay max -group_path_count 5 -digits 1 -scene slow}
write_report $reports/5_route_hold.txt {report_checks -path_delay min -group_path_count 5 -digits 1 -scene fast}
write_report $reports/5_route_limits.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
source flow/clock_reports.tcl
write_clock_report $reports/5_route_clocks.txt
