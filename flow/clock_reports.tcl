# Clock skew, insertion delay and port registers against the mean arrival

# A session with one corner has no scenes to name.
proc scene_option {corner} {
  global corners
  return [expr {[llength $corners] > 1 ? [list -scene $corner] : {}}]
}

# Latency of one register clock pin at one corner, midway between early and
# late, as {clock latency}.
proc register_arrival {pin corner} {
  with_output_to_variable text {report_arrival {*}[scene_option $corner] -digits 2 $pin}
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return ""
  }
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# Registers that a port budget reaches: loads of the data inputs and drivers
# of the outputs. The resets only enter synchronizers, and scan_en is held
# by case analysis, so neither counts.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n cfg_rst_n scan_en}} {
      lappend inputs $port
    }
  }
  set cells [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
    set cell [$pin instance]
    if {$cell ne "NULL" && $cell ne ""} {
      dict set cells [get_full_name $cell] $cell
    }
  }
  set pins {}
  dict for {name cell} $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc write_clock_report {file} {
  global corners
  set report [open $file w]
  puts $report "# Clock report of [file rootname [file tail $file]], written by flow/clock_reports.tcl (ps)"

  foreach corner $corners {
    foreach clock {clk cfg_clk} {
      puts $report "\n## $clock at the $corner corner"
      with_output_to_variable text {report_clock_latency -clock $clock {*}[scene_option $corner] -digits 1}
      puts $report $text
      with_output_to_variable text {report_clock_skew -clock $clock {*}[scene_option $corner] -digits 1}
      puts $report $text
    }
  }

  # Port registers, and the strobe leaf registers that must start all
  # frames in one cycle, each against its own clock's mean at each corner
  set pins [port_register_pins]
  set strobe_pins [get_pins -quiet -hierarchical {u_strobe.leaf*/CLK}]
  if {[llength $strobe_pins] == 0} {
    error "clock report: no strobe leaf registers found"
  }
  set worst_all [report_offsets $report "Port registers" $pins]
  set strobe_worst [report_offsets $report "Strobe leaf registers" $strobe_pins]
  puts $report [format "port_register_offset_ps %.1f" $worst_all]
  puts $report [format "strobe_leaf_offset_ps %.1f" $strobe_worst]
  close $report
  puts [format "clocks: port registers within %.1f ps and strobe leaves within %.1f ps of the mean arrival" \
    $worst_all $strobe_worst]
}

# Writes the earliest and latest of a set of register clock pins against the
# mean arrival of their clock at each corner, and returns the largest gap.
proc report_offsets {report title pins} {
  global corners
  puts $report "\n## $title against the mean arrival ([llength $pins] registers)"
  set worst_all 0.0
  foreach corner $corners {
    set means [dict create]
    foreach clock {clk cfg_clk} {
      dict set means $clock [mean_clock_arrival $clock $corner]
    }
    set gaps {}
    foreach pin $pins {
      set arrival [register_arrival $pin $corner]
      if {$arrival eq ""} {
        error "clock report: no arrival at [get_full_name $pin] at the $corner corner"
      }
      lassign $arrival clock latency
      lappend gaps [list [expr {$latency - [dict get $means $clock]}] $clock [get_full_name $pin]]
    }
    set gaps [lsort -real -index 0 $gaps]
    set early [lindex $gaps 0]
    set late [lindex $gaps end]
    set worst [expr {max(abs([lindex $early 0]), abs([lindex $late 0]))}]
    set worst_all [expr {max($worst_all, $worst)}]
    puts $report [format "%s: mean clk %.1f, mean cfg_clk %.1f, earliest %+.1f (%s), latest %+.1f (%s)" $corner \
      [dict get $means clk] [dict get $means cfg_clk] [lindex $early 0] [lindex $early 2] [lindex $late 0] [lindex $late 2]]
  }
  return $worst_all
}
