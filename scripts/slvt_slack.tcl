# SLVT cells by the setup slack through them, and what an LVT swap would give

foreach name {SLVT_SLACK_DB SLVT_SLACK_SPEF SLVT_SLACK_OUT} {
  if {![info exists ::env($name)]} {
    error "slvt slack: $name is not set"
  }
  if {$name ne "SLVT_SLACK_OUT" && ![file exists $::env($name)]} {
    error "slvt slack: $::env($name) does not exist"
  }
}
set checkpoint $::env(SLVT_SLACK_DB)
set corners {slow typical}
set ::clock_tree_built 1
source flow/common.tcl
read_spef_all_corners $::env(SLVT_SLACK_SPEF)
read_constraints slvt_slack
read_spef_all_corners $::env(SLVT_SLACK_SPEF)
set slow [sta::find_corner slow]
set typical [sta::find_corner typical]

# Worst setup slack at SS over the pins of a cell, in ps
proc cell_slack {inst} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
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

proc leakage_nw {inst corner} {
  return [expr {[lindex [sta::instance_power [sta::db_inst_to_sta $inst] $corner] 2] * 1e9}]
}

proc total_leakage_mw {corner} {
  global block
  set sum 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set sum [expr {$sum + [leakage_nw $inst $corner]}]
    }
  }
  return [expr {$sum * 1e-6}]
}

# SLVT cells, each with its slack, leakage and LVT twin
set bins {0 20 50 100 200}
set slvt {}
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set twin [lindex [get_lib_cells -quiet [regsub {_SL$} $master _L]] 0]
  set slack [cell_slack $inst]
  lappend slvt [list $inst $slack [leakage_nw $inst $typical] $twin]
}

set out [open $::env(SLVT_SLACK_OUT) w]
puts $out "# SLVT cells by the worst setup slack at SS through their pins (ps), with their leakage at TT"
puts $out [format "# %d SLVT cells of %d (%.1f%%); cell leakage at TT %.3f mW; setup WNS at SS %.1f ps" \
  [llength $slvt] $cells [expr {100.0 * [llength $slvt] / $cells}] [total_leakage_mw $typical] [sta::worst_slack -max]]
puts $out [format "%-16s %8s %12s" slack_ps cells leakage_uw]
set edges [concat [list -inf] $bins [list inf]]
for {set index 0} {$index < [llength $edges] - 1} {incr index} {
  set low [lindex $edges $index]
  set high [lindex $edges [expr {$index + 1}]]
  set count 0
  set leakage 0.0
  foreach entry $slvt {
    lassign $entry inst slack power
    if {$slack eq ""} {
      set slack inf
    }
    if {($low eq "-inf" || $slack >= $low) && ($high eq "inf" || $slack < $high)} {
      incr count
      set leakage [expr {$leakage + $power}]
    }
  }
  puts $out [format "%-16s %8d %12.2f" "$low to $high" $count [expr {$leakage * 1e-3}]]
}
set untimed [llength [lsearch -all -exact -index 1 $slvt {}]]
puts $out "untimed cells (no slack through any pin) count in the last row: $untimed"

# Trial swaps to LVT, from the cells with the most slack down; nothing is written
puts $out ""
puts $out [format "%-26s %8s %14s %12s" "swapped_above_ps" cells leakage_tt_mw wns_ss_ps]
foreach threshold {200 100 50 20} {
  set swapped 0
  foreach entry $slvt {
    lassign $entry inst slack power twin
    if {$twin eq "" || ($slack ne "" && $slack < $threshold)} {
      continue
    }
    if {[[$inst getMaster] getName] ne [get_name $twin]} {
      replace_cell [get_cells [$inst getName]] $twin
    }
    incr swapped
  }
  puts $out [format "%-26s %8d %14.3f %12.1f" $threshold $swapped [total_leakage_mw $typical] [sta::worst_slack -max]]
  flush $out
}
close $out
puts "slvt slack: wrote $::env(SLVT_SLACK_OUT)"
