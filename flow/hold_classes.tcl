# Hold ends and hold buffers by the class of end they serve

# Class of an input port, by its name without the bit index
proc hold_port_class {port} {
  regsub {\[[0-9]+\]$} $port "" base
  switch -glob $base {
    fr_data {return fr_data}
    fr_valid - fr_cal_start - frame_strobe {return framer_control}
    sc_req {return sc_req}
    rx_in_data - rx_in_side {return rx_in}
    cfg_* {return cfg}
    scan_in {return scan_in}
  }
  error "hold classes: input port $port starts a hold path but belongs to no class"
}

# Class of an SRAM input pin, by its name
proc hold_sram_class {pin} {
  regsub {\[[0-9]+\]$} $pin "" base
  switch $base {
    wd_in {return sram_write_data}
    addr_in {return sram_address}
    ce_in - we_in {return sram_enable}
  }
  return sram_other
}

# Class of a hold end, from its pin and the start of its worst hold path
proc hold_end_class {end start} {
  set port_end [get_property $end is_port]
  if {!$port_end} {
    set iterm [sta::sta_to_db_pin $end]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [hold_sram_class [[$iterm getMTerm] getName]]
    }
  }
  if {[get_property $start is_port]} {
    return [hold_port_class [get_full_name $start]]
  }
  if {$port_end} {
    return other
  }
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return scan_link
  }
  if {[string match u_passthru.stage2_* [$inst getName]] && [string match u_passthru.stage1_* [get_full_name $start]]} {
    return passthru_stage2
  }
  return other
}

# Pins and ports reached from an instance's output through buffers and
# inverters
proc hold_buffer_loads {inst repeaters_name} {
  upvar $repeaters_name repeaters
  set loads {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      foreach iterm [$driver getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set master [[[$load getInst] getMaster] getName]
          if {![dict exists $repeaters $master]} {
            set cell [lindex [get_lib_cells -quiet */$master] 0]
            dict set repeaters $master [expr {$cell ne "" &&
              ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
          }
          if {[dict get $repeaters $master]} {
            lappend next [$load getInst]
          } else {
            lappend loads $load
          }
        }
        lappend loads {*}[$net getBTerms]
      }
    }
    set front $next
  }
  return $loads
}

# Table of hold ends and hold buffers by class, slack at the fast corner
# Hold buffers are the instances named hold*, as hold repair names them.
# Returns their number.
proc write_hold_classes {file {margin 0}} {
  set block [ord::get_db_block]

  # Corners
  set corner_names {}
  foreach corner [sta::corners] {
    dict set corner_names [$corner name] $corner
  }
  if {![dict exists $corner_names fast]} {
    error "hold classes: the session has no fast corner"
  }
  set leakage_corner fast
  if {[dict exists $corner_names typical]} {
    set leakage_corner typical
  }

  # Classes in table order
  # The SRAM row for other inputs appears only if the macro has inputs
  # besides write data, address and enables.
  set classes {sram_write_data sram_address sram_enable}
  set macro_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getMaster] ni $macro_masters} {
      lappend macro_masters [$inst getMaster]
    }
  }
  foreach master $macro_masters {
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ne "clk" &&
          [hold_sram_class [$mterm getName]] eq "sram_other" && "sram_other" ni $classes} {
        lappend classes sram_other
      }
    }
  }
  lappend classes scan_link fr_data framer_control sc_req rx_in cfg scan_in passthru_stage2 other
  set rows [concat $classes mixed unattributed total]
  foreach row $rows {
    dict set ends $row 0
    dict set below $row 0
    dict set worst $row ""
    dict set buffers $row 0
    dict set by_master $row {}
    dict set area $row 0.0
    dict set leakage $row 0.0
  }

  # Ends, one worst path each
  set endpoints [sta::endpoint_count]
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count $endpoints -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "hold classes: no hold path at the fast corner"
  }
  set end_class [dict create]
  set end_slack [dict create]
  foreach path $paths {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      set key [$block findBTerm [get_full_name $end]]
    } else {
      set key [sta::sta_to_db_pin $end]
    }
    if {$key eq "NULL"} {
      error "hold classes: end [get_full_name $end] is not in the database"
    }
    set slack [expr {[$path slack] * 1e12}]
    if {[dict exists $end_slack $key] && [dict get $end_slack $key] <= $slack} {
      continue
    }
    dict set end_slack $key $slack
    dict set end_class $key [hold_end_class $end [get_property $path startpoint]]
  }

  dict for {key class} $end_class {
    set slack [dict get $end_slack $key]
    foreach row [list $class total] {
      dict incr ends $row
      if {$slack < $margin} {
        dict incr below $row
      }
      if {[dict get $worst $row] eq "" || $slack < [dict get $worst $row]} {
        dict set worst $row $slack
      }
    }
  }
  foreach class $classes {
    if {[dict get $ends $class] == 0} {
      error "hold classes: class $class has no end with a hold check"
    }
  }

  # Hold buffers
  # A buffer whose ends fall in more than one class counts as mixed. One
  # that reaches only gate inputs, and so no end, counts as unattributed.
  set dbu [$block getDefUnits]
  set corner [dict get $corner_names $leakage_corner]
  set repeaters [dict create]
  set masters {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set served {}
    foreach load [hold_buffer_loads $inst repeaters] {
      if {[dict exists $end_class $load]} {
        lappend served [dict get $end_class $load]
      }
    }
    set served [lsort -unique $served]
    switch [llength $served] {
      0 {set class unattributed}
      1 {set class [lindex $served 0]}
      default {set class mixed}
    }

    set master [[$inst getMaster] getName]
    if {$master ni $masters} {
      lappend masters $master
    }
    set size [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    set power [sta::instance_power [sta::db_inst_to_sta $inst] $corner]
    foreach row [list $class total] {
      dict incr buffers $row
      set counts [dict get $by_master $row]
      dict incr counts $master
      dict set by_master $row $counts
      dict set area $row [expr {[dict get $area $row] + $size}]
      dict set leakage $row [expr {[dict get $leakage $row] + [lindex $power 2] * 1e9}]
    }
  }
  set masters [lsort $masters]

  # Table
  set kit_corner [dict get {slow SS typical TT fast FF} $leakage_corner]
  set out [open $file w]
  puts $out "# Hold ends and hold buffers by class of end: slack at the fast corner (ps) against a margin\
    of $margin ps, buffer area (um2), leakage at the $leakage_corner corner ($kit_corner, nW)"
  puts $out "# [dict get $ends total] ends with a hold check, [expr {$endpoints - [dict get $ends total]}] endpoints without one"
  set line [format "%-16s %7s %7s %8s %8s" class ends below worst buffers]
  foreach master $masters {
    append line [format " %18s" $master]
  }
  append line [format " %9s %9s" area leakage]
  puts $out $line
  foreach row $rows {
    if {$row in {mixed unattributed}} {
      set line [format "%-16s %7s %7s %8s" $row - - -]
    } else {
      set line [format "%-16s %7d %7d %8.1f" $row [dict get $ends $row] [dict get $below $row] [dict get $worst $row]]
    }
    append line [format " %8d" [dict get $buffers $row]]
    foreach master $masters {
      set count 0
      if {[dict exists [dict get $by_master $row] $master]} {
        set count [dict get [dict get $by_master $row] $master]
      }
      append line [format " %18d" $count]
    }
    append line [format " %9.1f %9.1f" [dict get $area $row] [dict get $leakage $row]]
    puts $out $line
  }
  close $out

  puts [format "hold classes: %d ends, %d below %s ps, %d hold buffers (%d mixed, %d unattributed), written to %s" \
    [dict get $ends total] [dict get $below total] $margin [dict get $buffers total] \
    [dict get $buffers mixed] [dict get $buffers unattributed] $file]
  return [dict get $buffers total]
}
