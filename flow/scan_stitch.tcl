# Scan chains by location: 15 on clk and 1 on cfg_clk

set db [ord::get_db]
set dbu [$block getDefUnits]
set clk_chains 15

# Follows a clock net back through buffers and clock gates to its port.
proc clock_port {net} {
  global clock_ports
  if {[dict exists $clock_ports $net]} {
    return [dict get $clock_ports $net]
  }
  set port ""
  if {[llength [$net getBTerms]] > 0} {
    set port [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[$driver findITerm CLK] ne "NULL" ? [$driver findITerm CLK] : [$driver findITerm A]}]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set port [clock_port [$input getNet]]
        }
      }
    }
  }
  dict set clock_ports $net $port
  return $port
}

# Removes a cell whose output drives nothing, and then the cells before it
# that drove only that cell.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  if {$driver eq ""} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dangling $input
  }
}

# The netlist ties the scan outputs low, so their tie cells and buffers go
# first.
for {set chain 0} {$chain <= $clk_chains} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    remove_dangling $net
  }
  $bterm connect [odb::dbNet_create $block "scan_out_$chain"]
}

# Scan flops by the clock port they hang on
set clock_ports [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk cfg_clk}} {
    error "scan: [$inst getName] is clocked from '$port', not from clk or cfg_clk"
  }
  set box [$inst getBBox]
  dict lappend flops $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders the flops of one chain's area: down its west half and back up its
# east half, in bands of four rows, so that both ends lie at the north.
proc chain_order {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {down up} {
    set band [expr {round(4 * 0.27 * $::dbu)}]
    set rows [dict create]
    foreach member $part {
      dict lappend rows [expr {[lindex $member 2] / $band}] $member
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set east 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      foreach member $row {
        lappend order [lindex $member 0]
      }
    }
  }
  return $order
}

# Chains 0 to 14 share the clk flops in stripes of equal count, west to
# east; chain 15 takes every cfg_clk flop.
set chains {}
set clk_flops [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [chain_order [lrange $clk_flops $first $last]]
}
lappend chains [chain_order [dict get $flops cfg_clk]]

# No chain starts or ends on a synchronizer flop, so that a metastable first
# stage is never captured at a scan output or loaded straight from a pin.
proc is_synchronizer {inst} {
  return [string match -nocase "*sync*" [$inst getName]]
}
proc keep_ends_clear {order} {
  set first 0
  while {$first < [llength $order] && [is_synchronizer [lindex $order $first]]} {
    incr first
  }
  set last [expr {[llength $order] - 1}]
  while {$last > $first && [is_synchronizer [lindex $order $last]]} {
    incr last -1
  }
  if {$last <= $first} {
    error "scan: a chain holds only synchronizer flops"
  }
  set head [lindex $order $first]
  set tail [lindex $order $last]
  set order [lreplace $order $last $last]
  set order [lreplace $order $first $first]
  return [concat [list $head] $order [list $tail]]
}

# Stitch: each SI takes the QN before it, so every stage inverts.
set chain_buffer [$db findMaster BUFx4_ASAP7_75t_R]
set leaf_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set leaf_size 32
set scan_en [[$block findBTerm scan_en] getNet]
set report [open $results/reports/3_place_scan_chains.txt w]
puts $report "# Scan chains of [file tail $results], written by flow/scan_stitch.tcl; every flop inverts (SI from the QN before it)."

proc place_at {inst insts} {
  set x 0
  set y 0
  foreach member $insts {
    set box [$member getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $inst setPlacementStatus PLACED
}

set chain 0
foreach order $chains {
  set order [keep_ends_clear $order]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
  }
  set buffer [odb::dbInst_create $block $leaf_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$chain\]"] getNet]
  place_at $buffer [lrange $order end end]

  # Enable tree: a buffer per chain, then one per run of flops along it
  set trunk [odb::dbNet_create $block "scan_enable_$chain"]
  set buffer [odb::dbInst_create $block $chain_buffer "scan_enable_buffer_$chain"]
  [$buffer findITerm A] connect $scan_en
  [$buffer findITerm Y] connect $trunk
  place_at $buffer $order
  for {set first 0} {$first < [llength $order]} {incr first $leaf_size} {
    set run [lrange $order $first [expr {$first + $leaf_size - 1}]]
    set segment [expr {$first / $leaf_size}]
    set leaf [odb::dbNet_create $block "scan_enable_${chain}_$segment"]
    set buffer [odb::dbInst_create $block $leaf_buffer "scan_enable_buffer_${chain}_$segment"]
    [$buffer findITerm A] connect $trunk
    [$buffer findITerm Y] connect $leaf
    place_at $buffer $run
    foreach inst $run {
      [$inst findITerm SE] connect $leaf
    }
  }

  puts [format "scan: chain %2d on %-7s %5d flops, from %s to %s" $chain \
    [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}] [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  puts $report "chain $chain [expr {$chain < $clk_chains ? "clk" : "cfg_clk"}] [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  incr chain
}
close $report
global_connect
