# SLVT cells with setup slack to spare go back to LVT on the routed database

set corners {slow fast typical}
set ::clock_tree_built 1
set checkpoint $::env(RESULTS)/5_eco.odb
source flow/common.tcl
source flow/stage_reports.tcl
set reports $results/reports

# The LVT twin has the SLVT cell's footprint and pins, so the wires stay as
# they are and one extraction serves before and after.
read_extracted_parasitics $results/5_leakage.spef 5_leakage
write_stage_summary 5_leakage_before

# An SLVT cell is swapped when every path through it has more than this much
# setup slack at SS. Trial swaps on the ECO databases at 7 and 8 subcarriers
# cost no WNS at 100 ps, and 54 ps of WNS at 8 with the cells above 50 ps.
set slack_threshold 100
if {[info exists ::env(LEAKAGE_THRESHOLD)]} {
  set slack_threshold $::env(LEAKAGE_THRESHOLD)
}

# A swapped cell must keep at least this much above the WNS at SS before the
# swap, or it goes back to SLVT. Our SS WNS and sign-off's differ by up to
# 7 ps on the same layout, so a swapped path kept 10 ps above the old worst
# can't become sign-off's worst path.
set setup_guard 10.0

# Slacks closer than this to their old value count as unchanged (ps)
set tolerance 0.01

proc scene_slack {scene min_max} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $scene] $min_max] * 1e12}]
}

# Worst setup slack through the pins of a cell (ps), or "" where none is timed
proc cell_slack {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# Pins that break a slew, capacitance or fanout limit
proc limit_pins {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set pins {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $text] {
    lappend pins $name
  }
  return [lsort -unique $pins]
}

# Standard cells, SLVT cells and cell leakage at TT (uW)
proc cell_figures {} {
  global block
  set typical [sta::find_scene typical]
  set cells 0
  set slvt 0
  set leakage 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set leakage [expr {$leakage + [lindex [sta::instance_power [sta::db_inst_to_sta $inst] $typical] 2]}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt [expr {$leakage * 1e6}]]
}

proc figures {} {
  global corners
  lassign [cell_figures] cells slvt leakage
  set result [dict create cells $cells slvt $slvt leakage_uw $leakage setup_ss_ps [scene_slack slow max]]
  foreach corner $corners {
    dict set result hold_${corner}_ps [scene_slack $corner min]
  }
  lassign [limit_violations] slew capacitance fanout
  dict set result slew_violations $slew
  dict set result capacitance_violations $capacitance
  dict set result fanout_violations $fanout
  return $result
}

# Figures before the swap
set before [figures]
set limit_pins_before [dict create]
foreach pin [limit_pins] {
  dict set limit_pins_before $pin 1
}
write_report $reports/5_leakage_power_before.txt {report_power -corner typical}

# Candidates
# Cells with a pin on a clock net are left alone, flip-flops too. A twin
# there moves clock arrivals, which the slack through the cell does not show,
# and with them the register at the mean arrival that the port budgets are
# counted from. Swapped flip-flops cost 1.3 ps of sign-off hold at an input
# port at 7 that way.
set swapped [dict create]
set candidates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *_ASAP7_75t_SL [$master getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_SL$} [$master getName] _L]]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    continue
  }
  set cell [sta::db_inst_to_sta $inst]
  set clocked 0
  foreach pin [get_pins -of_objects $cell] {
    if {[llength [get_property $pin clocks]] > 0} {
      set clocked 1
    }
  }
  if {$clocked} {
    continue
  }
  set slack [cell_slack $cell]
  if {$slack ne "" && $slack <= $slack_threshold} {
    continue
  }
  incr candidates
  dict set swapped [get_full_name $cell] [list $inst [$master getName] [$twin getName] $slack]
}

# Swap
dict for {name entry} $swapped {
  lassign $entry inst slvt_master lvt_master
  replace_cell [get_cells $name] $lvt_master
}

proc revert {names} {
  global swapped
  set reverted 0
  foreach name [lsort -unique $names] {
    if {[dict exists $swapped $name]} {
      replace_cell [get_cells $name] [lindex [dict get $swapped $name] 1]
      dict unset swapped $name
      incr reverted
    }
  }
  return $reverted
}

# Cells on the nets of a pin's own cell. A twin changes more than its own
# delay: its pin capacitance loads the driver, and its output slew reaches
# the other arcs of the cells it drives.
proc neighbours {pin} {
  set pins [list $pin]
  if {![get_property $pin is_port]} {
    set pins [get_pins -of_objects [get_cells -of_objects $pin]]
  }
  set names {}
  foreach own $pins {
    foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $own]] {
      if {![get_property $other is_port]} {
        lappend names [get_full_name [get_cells -of_objects $other]]
      }
    }
  }
  return $names
}

# Cells that drive a pin's net, and those before them to a depth of levels
proc fanin {pin levels} {
  set names {}
  set pins [list $pin]
  for {set level 0} {$level < $levels} {incr level} {
    set inputs {}
    foreach current $pins {
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $current]] {
        if {[get_property $other is_port] || [get_property $other direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $other]
        lappend names [get_full_name $cell]
        foreach input [get_pins -of_objects $cell] {
          if {[get_property $input direction] eq "input"} {
            lappend inputs $input
          }
        }
      }
    }
    set pins $inputs
  }
  return $names
}

# Swapped cells near the paths of a scene with slack below a limit (ps)
proc revert_on_paths {scene min_max limit} {
  set names {}
  set paths [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit]
  foreach path $paths {
    foreach point [get_property $path points] {
      lappend names {*}[neighbours [get_property $point pin]]
    }
  }
  return [revert $names]
}

# Swapped cells near a pin that breaks a limit it kept before. A slower
# slew passes on through the cells after a twin, so three levels before the
# pin are searched.
proc revert_on_limits {before} {
  set names {}
  foreach name [limit_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [dict exists $before $name]} {
      continue
    }
    lappend names {*}[neighbours $pin] {*}[fanin $pin 3]
  }
  return [revert $names]
}

# Undo
# Each round takes back the swaps that cost slack and times again, until a
# round takes back none.
set setup_floor [expr {[dict get $before setup_ss_ps] + $setup_guard}]
set rounds 0
while 1 {
  incr rounds
  set reverted 0
  set names {}
  dict for {name entry} $swapped {
    set slack [cell_slack [get_cells $name]]
    if {$slack ne "" && $slack < $setup_floor} {
      lappend names $name
    }
  }
  incr reverted [revert $names]
  set setup_limit [expr {[dict get $before setup_ss_ps] - $tolerance}]
  if {[scene_slack slow max] < $setup_limit} {
    incr reverted [revert_on_paths slow max $setup_limit]
  }
  foreach corner $corners {
    set hold_limit [expr {[dict get $before hold_${corner}_ps] - $tolerance}]
    if {[scene_slack $corner min] < $hold_limit} {
      incr reverted [revert_on_paths $corner min $hold_limit]
    }
  }
  foreach count [limit_violations] key {slew_violations capacitance_violations fanout_violations} {
    if {$count > [dict get $before $key]} {
      incr reverted [revert_on_limits $limit_pins_before]
      break
    }
  }
  puts "leakage: round $rounds, [dict size $swapped] cells swapped, $reverted taken back"
  if {$reverted == 0} {
    break
  }
}
set after [figures]
write_report $reports/5_leakage_power.txt {report_power -corner typical}

# Checks
# Setup at SS and hold at every corner must be as before, and hold met where
# it was met; no limit may gain a violation.
set failures {}
if {[dict get $after setup_ss_ps] < [dict get $before setup_ss_ps] - $tolerance} {
  lappend failures [format "setup WNS at SS %.2f ps, %.2f ps before" [dict get $after setup_ss_ps] [dict get $before setup_ss_ps]]
}
foreach corner $corners {
  set key hold_${corner}_ps
  if {[dict get $after $key] < [dict get $before $key] - $tolerance} {
    lappend failures [format "hold WNS at %s %.2f ps, %.2f ps before" $corner [dict get $after $key] [dict get $before $key]]
  }
}
foreach key {slew_violations capacitance_violations fanout_violations} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "[dict get $after $key] $key, [dict get $before $key] before"
  }
}

# Report
set out [open $reports/5_leakage_swap.txt w]
puts $out "# SLVT cells swapped to LVT above $slack_threshold ps of setup slack at SS, kept at least $setup_guard ps above the WNS before (ps, uW)"
puts $out [format "%-24s %14s %14s" figure before after]
foreach key [dict keys $before] {
  puts $out [format "%-24s %14.2f %14.2f" $key [dict get $before $key] [dict get $after $key]]
}
foreach label {before after} {
  set values [set $label]
  puts $out [format "slvt_pct_%-15s %.2f" $label [expr {100.0 * [dict get $values slvt] / [dict get $values cells]}]]
}
puts $out "candidates $candidates"
puts $out "swapped [dict size $swapped]"
puts $out "taken_back [expr {$candidates - [dict size $swapped]}]"
puts $out "rounds $rounds"
puts $out ""
puts $out [format "%-60s %-26s %14s %14s" cell lvt_master slack_before slack_after]
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] inst slvt_master lvt_master slack
  set now [cell_slack [get_cells $name]]
  puts $out [format "%-60s %-26s %14s %14s" $name $lvt_master \
    [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}] [expr {$now eq "" ? "untimed" : [format %.1f $now]}]]
}
close $out

if {[llength $failures] > 0} {
  error "leakage: [join $failures {; }]"
}

write_db $results/5_leakage.odb
write_def $results/5_leakage.def
write_verilog $results/5_leakage.v
write_stage_summary 5_leakage
set summary [open $reports/5_leakage_summary.txt a]
puts $summary "slvt_swapped [dict size $swapped]"
puts $summary [format "cell_leakage_tt_uw %.2f" [dict get $after leakage_uw]]
close $summary
puts [format "leakage: %d SLVT cells to LVT, cell leakage at TT %.2f uW from %.2f uW, setup WNS at SS %.2f ps from %.2f ps" \
  [dict size $swapped] [dict get $after leakage_uw] [dict get $before leakage_uw] [dict get $after setup_ss_ps] [dict get $before setup_ss_ps]]
