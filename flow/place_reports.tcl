# Timing, area and cell reports of the placed design at the slow corner

estimate_parasitics -placement
set reports $results/reports

# Summary
set summary [open $reports/3_place_summary.txt w]
puts $summary [format "wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]

set cells 0
set slvt 0
set area 0.0
set dbu [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {[[$block getCoreArea] dx] * double([[$block getCoreArea] dy]) / ($dbu * $dbu)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
  }
}
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.0f" $area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
close $summary

report_design_area > $reports/3_place_area.txt
report_cell_usage -verbose > $reports/3_place_cells.txt

# Worst path of each class, by the cells where it starts and ends
proc class_objects {what} {
  switch $what {
    macros {return [get_cells -quiet -filter "ref_name == fakeram_256x64" *]}
    macro_inputs {return [get_pins -quiet -of_objects [class_objects macros] -filter "direction == input"]}
    inputs {return [all_inputs -no_clocks]}
    outputs {return [all_outputs]}
    default {return [get_cells -quiet $what]}
  }
}
set classes {
  broadcast      *u_input.*  *u_steer.*
  steering       *u_steer.*  -
  packer         *u_pack.*   -
  sram_write     -           macro_inputs
  sram_read      macros      -
  prefetch       -           *u_queue.g_entry*
  queue          *u_queue.*  *u_queue.*
  builder        -           *u_build.*
  strobe         *u_strobe.* -
  pass_through   -           *u_passthru.*
  register_port  -           *u_regs.*
  input_ports    inputs      -
  output_ports   -           outputs
}

set classes_file [open $reports/3_place_classes.txt w]
set paths_file $reports/3_place_paths.txt
file delete $paths_file
foreach {class from to} $classes {
  set options {}
  set empty 0
  foreach {flag what} [list -from $from -to $to] {
    if {$what eq "-"} {
      continue
    }
    set objects [class_objects $what]
    if {[llength $objects] == 0} {
      set empty 1
    }
    lappend options $flag $objects
  }
  set ends {}
  if {!$empty} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 {*}$options]
  }
  if {[llength $ends] == 0} {
    puts $classes_file [format "%-14s no path" $class]
    puts "place: $class has no path"
    continue
  }
  set end [lindex $ends 0]
  foreach other $ends {
    if {[$other slack] < [$end slack]} {
      set end $other
    }
  }
  set slack [sta::time_sta_ui [$end slack]]
  puts $classes_file [format "%-14s %8.1f ps  %s -> %s" $class $slack \
    [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
  puts [format "place: %-14s %8.1f ps" $class $slack]
  report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew} -digits 1 {*}$options >> $paths_file
}
close $classes_file
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths_file
