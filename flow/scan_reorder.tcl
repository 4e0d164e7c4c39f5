# Scan chains in order of clock arrival, once the tree is built

# Each chain keeps its flops, its head and its tail. The flops between are
# taken leaf by leaf, latest leaf first, so that a link between two leaves
# always runs from a later clock to an earlier one and its hold is met by the
# flop's own clock-to-output. Leaves whose arrivals at FF lie within one
# step are taken in the order of a walk through their centres, which keeps
# the chain's wire short. Inside a leaf the walk goes from flop to flop.
set scan_arrival_step 5.0

# The next flop of a chain: the scan input that a net reaches, through any
# buffers that repair put on it
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}

# Removes a buffer whose output drives nothing, and the buffers before it
# that drove only that one
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 1} {
    return
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_unloaded $input
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk from a point through items {name x y}, nearest first
proc walk {items x y} {
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order [lindex $item 0]
    lassign [lrange $item 1 2] x y
  }
  return $order
}

# Lengths as stitched after placement
set placed_lengths [dict create]
set file [open $results/reports/3_place_scan_chains.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^chain (\d+) \S+ (\d+)$} $line -> number length]} {
    dict set placed_lengths $number $length
  }
}
close $file

set scan_report [open $results/reports/4_cts_scan_chains.txt w]
puts $scan_report "# Scan chains of [file tail $results] in order of clock arrival, written by flow/scan_reorder.tcl; every flop inverts (SI from the QN before it)."
set chain 0
while {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  # Present order, from the port through any port buffer
  set head [scan_successor [$scan_in getNet]]
  if {$head eq ""} {
    error "scan: scan_in\[$chain\] reaches no scan input"
  }
  set order [list $head]
  while {[set next [scan_successor [[[lindex $order end] findITerm QN] getNet]]] ne ""} {
    lappend order $next
  }
  if {![dict exists $placed_lengths $chain] || [dict get $placed_lengths $chain] != [llength $order]} {
    error "scan: chain $chain traced with [llength $order] flops, not as stitched after placement"
  }
  set tail [lindex $order end]
  set middle [lrange $order 1 end-1]
  set clock [expr {[lindex [register_arrival [sta_pin [$head findITerm CLK]] fast] 0]}]

  # Leaves, their arrival at FF and their centre
  set leaves [dict create]
  foreach inst $middle {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set steps [dict create]
  dict for {leaf members} $leaves {
    set arrivals [lmap inst $members {lindex [register_arrival [sta_pin [$inst findITerm CLK]] fast] 1}]
    set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set x 0
    set y 0
    foreach inst $members {
      lassign [centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set step [expr {int(floor($arrival / $scan_arrival_step))}]
    dict lappend steps $step [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }

  # Latest step first, leaves in a walk, flops in a walk
  lassign [centre $head] x y
  set new_order [list $head]
  foreach step [lsort -integer -decreasing [dict keys $steps]] {
    foreach leaf [walk [dict get $steps $step] $x $y] {
      set items [lmap inst [dict get $leaves $leaf] {concat [list $inst] [centre $inst]}]
      foreach inst [walk $items $x $y] {
        lappend new_order $inst
        lassign [centre $inst] x y
      }
    }
  }
  lappend new_order $tail
  if {[llength $new_order] != [llength $order]} {
    error "scan: chain $chain reordered to [llength $new_order] flops from [llength $order]"
  }

  # Stitch again: each SI takes the QN of the flop before it
  for {set index 1} {$index < [llength $new_order]} {incr index} {
    set inst [lindex $new_order $index]
    set previous [[[lindex $new_order [expr {$index - 1}]] findITerm QN] getNet]
    set input [$inst findITerm SI]
    set old [$input getNet]
    if {$old eq $previous} {
      continue
    }
    $input disconnect
    $input connect $previous
    remove_unloaded $old
  }

  puts $scan_report "chain $chain $clock [llength $new_order]"
  foreach inst $new_order {
    puts $scan_report "  [$inst getName]"
  }
  puts [format "scan: chain %2d on %-7s %5d flops in %d leaves" $chain $clock [llength $new_order] [dict size $leaves]]
  incr chain
}
close $scan_report
