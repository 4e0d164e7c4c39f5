# Clock trees of clk and cfg_clk, then timing repair at both corners

set corners {slow fast}
set checkpoint $::env(RESULTS)/3_place.odb
source flow/common.tcl
source flow/hooks.tcl
set dbu [$block getDefUnits]

# Port buffers
# Sign-off asks for a buffer or inverter between every switching port and
# the logic behind it. A port that meets a register or a gate directly gets
# a buffer beside its pin, about 1,200 of them, most on the framer and
# pass-through inputs.
set port_buffer_master BUFx2_ASAP7_75t_R
set port_buffers 0
set port_buffer_insts {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk cfg_clk} || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bare 0
  set group NULL
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
    if {[[$iterm getInst] getGroup] ne "NULL"} {
      set group [[$iterm getInst] getGroup]
    }
  }
  if {!$bare} {
    continue
  }

  # Beside the pin, inside the core, and in the fence of the flops it feeds
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set buffer [insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] \
    -buffer_cell $port_buffer_master -buffer_name port_buffer -net_name port_net -location [list $x $y]]
  # Kept from repair, which took the buffer of cfg_rst_n out again in a
  # first run because that input has no timing to gain from it.
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setDoNotTouch 1
  lappend port_buffer_insts $buffer
  if {$group ne "NULL"} {
    $group addInst $buffer
  }
  incr port_buffers
}
detailed_placement
puts "cts: $port_buffers ports buffered"

# SRAM clock pins off the clock before the tree
# Left on, the tree builder gives the 32 macros a branch of their own, timed
# apart from their channel registers. We hang them on the register tree
# once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros $inst
  }
}
puts "cts: [llength $macros] SRAM clock pins taken off the clock"

# Trees
# Clock wires are estimated on M5 (common.tcl), and the tree is built of
# strong LVT buffers. The skew bound also keeps every register on a port
# path near the mean arrival, which the port budgets count from.
set_cts_config -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L
clock_tree_synthesis -max_skew 25
report_cts -out_file $results/reports/4_cts_tree.txt

# Early SRAM clock
# Each macro gets a buffer of its own beside its clock pin, hung on the
# register tree some levels above the leaf that clocks its channel
# registers. The macro is then clocked early against those registers, so
# that hold into it (50 ps, plus 10% for its typical-only view, plus 8 ps of
# uncertainty) is met by the early clock and the registers' own
# clock-to-output instead of a chain of buffers. The write side pays for it
# from its setup slack and the read side gains. Hung on the leaf's own net,
# a macro was clocked 25 to 50 ps late through a 40 um branch.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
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

# The clock nets from a leaf up to the root, through buffers alone. A leaf
# behind a clock gate has none, since the macro's clock would stop with the
# gate.
proc branch_nets {net} {
  set nets [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return {}
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

proc sta_pin {iterm} {
  return [get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}

# Channel registers: those that drive the macro's inputs and those that take
# its read data
set sram_clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set halo 2.0
set branches [dict create]
foreach macro $macros {
  set leaves [dict create]
  set registers {}
  set inputs {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [sta_pin $iterm]
      set register [register_behind $iterm]
      if {$register eq ""} {
        continue
      }
      lappend registers $register
      set branch [branch_nets [[$register findITerm CLK] getNet]]
      if {[llength $branch] > 1} {
        dict incr leaves [[lindex $branch 0] getName]
      }
    } else {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} {
          lappend registers [$load getInst]
        }
      }
    }
  }
  if {[dict size $leaves] == 0} {
    error "cts: no register on an ungated leaf drives the inputs of [$macro getName]"
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set clock_pins [lmap register [lsort -unique $registers] {sta_pin [$register findITerm CLK]}]

  set name [string map {\\ "" [ _ ] "" . _} [$macro getName]]
  set buffer [odb::dbInst_create $block $sram_clock_master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net

  # Beside the pin, across the halo in the channel that the pins face
  set pin [[$macro findITerm clk] getBBox]
  set box [$macro getBBox]
  set x [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ?
    [$box xMin] - round($halo * $dbu) - [$sram_clock_master getWidth] : [$box xMax] + round($halo * $dbu)}]
  $buffer setLocation $x [expr {[$pin yMin] - [$sram_clock_master getHeight]}]
  $buffer setPlacementStatus PLACED

  dict set branches $macro [dict create buffer $buffer nets [branch_nets $leaf] level 1 \
    inputs $inputs clock_pins $clock_pins clock [sta_pin [$macro findITerm clk]]]
}

# Timing of the SRAM clock
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints 4_cts_tree
source flow/clock_reports.tcl
proc pin_group_slack {pins kind corner} {
  set path [find_timing_paths -path_delay $kind -scene $corner -to $pins]
  if {$path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
proc clock_offset {macro corner} {
  global branches
  set arrivals [lmap pin [dict get $branches $macro clock_pins] {lindex [register_arrival $pin $corner] 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [expr {$mean - [lindex [register_arrival [dict get $branches $macro clock] $corner] 1]}]
}

# Each macro climbs one level at a time until its inputs meet hold at FF by
# 14 ps, the ECO's margin and room for the wires to come, with no buffer yet
# on them, or until one more level would leave the write side less than the
# setup floor at SS.
set sram_hold_target 14.0
set sram_setup_floor 80.0
set climbing [dict keys $branches]
while {[llength $climbing] > 0} {
  foreach macro $climbing {
    set branch [dict get $branches $macro]
    set above [lindex [dict get $branch nets] [dict get $branch level]]
    set input [[dict get $branch buffer] findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $above
  }
  estimate_parasitics -placement

  set next {}
  foreach macro $climbing {
    set branch [dict get $branches $macro]
    if {[dict exists $branch done]} {
      continue
    }
    set level [dict get $branch level]
    set hold [pin_group_slack [dict get $branch inputs] min fast]
    set setup [pin_group_slack [dict get $branch inputs] max slow]
    if {$level > 1 && $setup < $sram_setup_floor} {
      dict set branches $macro level [expr {$level - 1}]
      dict set branches $macro done 1
      lappend next $macro
    } elseif {$hold < $sram_hold_target && $level + 1 < [llength [dict get $branch nets]]} {
      dict set branches $macro level [expr {$level + 1}]
      lappend next $macro
    }
  }
  set climbing $next
}
estimate_parasitics -placement
dict for {macro branch} $branches {
  [dict get $branch buffer] setDoNotTouch 1
}

set report [open $results/reports/4_cts_sram_clock.txt w]
puts $report "# Early SRAM clock of [file tail $results]: levels above the channel registers' leaf, clock offset (mean of the channel registers minus the macro, ps) and worst slack of the macro's inputs before hold repair"
puts $report [format "%-48s %5s %9s %9s %9s %9s" macro level offset_ss offset_ff setup_ss hold_ff]
foreach macro [dict keys $branches] {
  set branch [dict get $branches $macro]
  puts $report [format "%-48s %5d %9.1f %9.1f %9.1f %9.1f" [$macro getName] [dict get $branch level] \
    [clock_offset $macro slow] [clock_offset $macro fast] \
    [pin_group_slack [dict get $branch inputs] max slow] [pin_group_slack [dict get $branch inputs] min fast]]
}
close $report
puts "cts: [llength $macros] SRAM clock pins on early buffers of their own"

source flow/scan_reorder.tcl

# Constraints against the built tree
# The port budgets now count from the mean arrival of the registers, which
# the SDC's helper finds once clock_tree_built is set.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints 4_cts
estimate_parasitics -placement

# Delay cells as port buffers
# Every input port has a minimum delay of 0 from the mean clock arrival, so
# a register behind it whose clock comes later than the mean needs its data
# held back by up to 50 ps at FF. Where the port's buffer would leave over
# 15 ps of that to hold repair, and setup has room, the buffer becomes a
# delay cell (HB4xp67 gives about 25 ps more than BUFx2 at FF), which
# takes the place of two or three hold cells. The 6.5 ps aimed at is the
# hold margin of the ECO after routing.
set port_hold_target 6.5
set port_delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set delayed_ports 0
foreach buffer $port_buffer_insts {
  set output [sta_pin [$buffer findITerm Y]]
  set hold [find_timing_paths -path_delay min -scene fast -through $output]
  set setup [find_timing_paths -path_delay max -scene slow -through $output]
  if {$hold eq "" || $setup eq ""} {
    continue
  }
  if {[get_property $hold slack] < $port_hold_target - 15 && [get_property $setup slack] > 100} {
    $buffer setDoNotTouch 0
    $buffer swapMaster $port_delay_master
    $buffer setDoNotTouch 1
    incr delayed_ports
  }
}
estimate_parasitics -placement
puts "cts: $delayed_ports of [llength $port_buffer_insts] port buffers made delay cells"

# Timing repair
# Setup at the slow corner and hold at the fast one. The 4 ps of hold margin
# covers most of the gap between these estimates and sign-off's extraction,
# and the repair after routing covers the rest.
set hold_margin 4

# scan_en is held at 0 by case analysis, so repair would leave its tree
# alone, yet sign-off holds that tree to the slew limit too. The hold is
# lifted for this one call. Sign-off read up to 9% more slew on that tree
# than our estimates did, hence the margin of 10%.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup

# Hold buffers, some 8,000 of them, gather at the registers they serve. A
# free site on either side of each keeps those rows open on M2, where one
# such cluster in the south band overflowed the global route.
set_placement_padding -masters [get_lib_cells {BUFx2_ASAP7_75t_* HB*xp67_ASAP7_75t_*}] -left 1 -right 1
source flow/hold_classes.tcl
write_hold_classes $results/reports/4_cts_hold_classes_before.txt $hold_margin
set hold_options {}
source_hook hold_repair
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
detailed_placement
write_hold_classes $results/reports/4_cts_hold_classes.txt $hold_margin
check_placement -verbose
global_connect

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v

source flow/clock_reports.tcl
write_clock_report $results/reports/4_cts_clocks.txt

source flow/stage_reports.tcl
write_stage_summary 4_cts
