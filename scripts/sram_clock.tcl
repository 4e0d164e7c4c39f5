# Early SRAM clock on the routed design at one corner (SRAM_CLOCK_CORNER)

set corner $::env(SRAM_CLOCK_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
set checkpoint $::env(RESULTS)/5_eco.odb
source flow/common.tcl
source flow/clock_reports.tcl
read_spef $::env(RESULTS)/5_eco.spef
read_constraints sram_clock_$corner
read_spef $::env(RESULTS)/5_eco.spef
set kit_corner [dict get {slow SS typical TT fast FF} $corner]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The register that drives a pin through buffers and inverters alone
proc register_behind {iterm} {
  while {[$iterm getNet] ne "NULL"} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc sta_pin {iterm} {
  return [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

proc latency {iterm} {
  global corner
  set arrival [register_arrival [sta_pin $iterm] $corner]
  if {$arrival eq ""} {
    error "sram clock: no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lindex $arrival 1]
}

proc slack_to {pins kind} {
  set path [find_timing_paths -path_delay $kind -to $pins]
  return [expr {$path eq "" ? "" : [get_property $path slack]}]
}

# Each macro against its channel registers: the registers that drive its
# inputs and those that take its read data
set report [open $::env(RESULTS)/reports/sram_clock_$kit_corner.txt w]
puts $report "# SRAM clock at $kit_corner on the routed design, written by scripts/sram_clock.tcl (ps)"
puts $report "# offset: mean clock arrival of the channel registers minus the macro's; slacks of the macro's inputs and of its read registers"
puts $report [format "%-48s %8s %8s %8s %9s %9s %9s %9s" macro macro registers offset write_setup write_hold read_setup read_hold]
set offsets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set registers {}
  set inputs {}
  set reads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [sta_pin $iterm]
      set register [register_behind $iterm]
      if {$register ne ""} {
        lappend registers $register
      }
    } else {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [$load getInst]
          lappend reads [sta_pin $load]
        }
      }
    }
  }
  set registers [lsort -unique $registers]
  if {[llength $registers] == 0 || [llength $reads] == 0} {
    error "sram clock: [$inst getName] has no channel registers"
  }
  set arrivals [lmap register $registers {latency [$register findITerm CLK]}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set macro [latency [$inst findITerm clk]]
  set offset [expr {$mean - $macro}]
  lappend offsets $offset
  puts $report [format "%-48s %8.1f %8.1f %8.1f %9.1f %9.1f %9.1f %9.1f" [$inst getName] $macro $mean $offset \
    [slack_to $inputs max] [slack_to $inputs min] [slack_to $reads max] [slack_to $reads min]]
}
set offsets [lsort -real $offsets]
puts $report [format "offset_min_ps %.1f" [lindex $offsets 0]]
puts $report [format "offset_max_ps %.1f" [lindex $offsets end]]
close $report
puts [format "sram clock: %d macros at %s, %.1f to %.1f ps early against their channel registers" \
  [llength $offsets] $kit_corner [lindex $offsets 0] [lindex $offsets end]]
