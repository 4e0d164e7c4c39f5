# Timing ECO on the routed database (5_route, or the stage that ECO_FROM names)

set corners {slow fast}
set ::clock_tree_built 1
set from 5_route
if {[info exists ::env(ECO_FROM)]} {
  set from $::env(ECO_FROM)
}
set checkpoint $::env(RESULTS)/$from.odb
source flow/common.tcl
source flow/stage_reports.tcl
source flow/hooks.tcl
set reports $results/reports

remove_fillers

# Parasitics of the routed wires at both corners, from sign-off's SS.spef
# and FF.spef when ECO_PARASITICS names their folder, else extracted here
if {[info exists ::env(ECO_PARASITICS)]} {
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
  read_constraints 5_eco_before
  read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
  read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
} else {
  read_extracted_parasitics $results/5_eco_before.spef 5_eco_before
}
write_stage_summary 5_eco_before

# With sign-off's own parasitics a hold margin of 1 ps is enough, because
# our timer then reads hold at most 0.9 ps above sign-off's. On our own
# extraction it read hold up to 4.9 ps above sign-off's over every end
# under 40 ps, so with it the ECO pads every end below 6.5 ps. The margin
# was 10.5 ps while long hold chains into the SRAMs read up to 9.4 ps high.
set hold_margin [expr {[info exists ::env(ECO_PARASITICS)] ? 1 : 6.5}]
source flow/hold_classes.tcl
write_hold_classes $reports/5_eco_hold_classes_before.txt $hold_margin

proc connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Rounds of repair, each routed and extracted again. A padded end can lose
# a few ps to its new wires once they are routed, which the next round
# makes up.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
  # Cells and connections as they stand before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  set wiring [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set wiring [$net getName] [connections $net]
    }
  }

  # Repair
  # Unchanged cells are locked around the legalization, so that only new and
  # resized cells move.
  global_route -start_incremental

  # The scan_en tree is repaired with its case analysis lifted, as after the
  # clock tree.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup
  set hold_options {}
  source_hook hold_repair
  repair_timing -hold -hold_margin $hold_margin {*}$hold_options

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
        [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed, or that reach a new or resized cell, lose their
  # wires and are routed again. The incremental session may have taken some
  # wires off already.
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $wiring [$net getName]] || [dict get $wiring [$net getName]] ne [connections $net]}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [[[$iterm getInst] getMaster] getName]} {
        set changed 1
      }
    }
    if {!$changed} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
  puts "eco: round $round, [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, $touched nets routed again"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
  detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  global_connect
  write_db $results/5_eco.odb
  write_def $results/5_eco.def
  write_verilog $results/5_eco.v

  # Timing on the new wires
  read_extracted_parasitics $results/5_eco.spef 5_eco
  set hold_worst [sta::worst_slack -min]
  puts [format "eco: round %d, hold %.1f ps, setup %.1f ps" $round $hold_worst [sta::worst_slack -max]]
  if {$hold_worst >= $hold_margin - 0.05 || $touched == 0} {
    break
  }
}

# Timing after the ECO
write_stage_summary 5_eco
write_hold_classes $reports/5_eco_hold_classes.txt $hold_margin

# Router violations of the ECO's route
if {![file exists $reports/5_eco_drc.rpt]} {
  error "eco: the router wrote no violation report"
}
set report [open $reports/5_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
set antennas [check_antennas -report_file $reports/5_eco_antennas.txt]
set summary [open $reports/5_eco_summary.txt a]
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
puts "eco: $violations router violations, $antennas antenna violations"
