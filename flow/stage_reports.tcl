# Summary of a layout stage: slack at both corners, cells and area

proc write_stage_summary {stage} {
  global results block
  set dbu [$block getDefUnits]
  set lines {}
  lappend lines [format "wns_ps %.1f" [sta::worst_slack -max]]
  lappend lines [format "tns_ps %.1f" [sta::total_negative_slack -max]]
  lappend lines [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  lappend lines [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]

  set cells 0
  set slvt 0
  set hold_buffers 0
  set area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
    }
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  lappend lines "cells $cells"
  lappend lines "hold_buffers $hold_buffers"
  lappend lines [format "cell_area_um2 %.0f" $area]
  lappend lines [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
  lappend lines [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]

  set summary [open $results/reports/${stage}_summary.txt w]
  puts $summary "# Summary of $stage, written by flow/stage_reports.tcl (ps, um2)"
  puts $summary [join $lines "\n"]
  close $summary
  puts "$stage: [join $lines {, }]"
}

# Writes what a report command prints to a file.
proc write_report {file command} {
  with_output_to_variable text [list uplevel #0 $command]
  set out [open $file w]
  puts $out $text
  close $out
}
