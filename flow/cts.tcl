# Clock trees of clk and cfg_clk, then timing repair at both corners

set corners {slow fast}
set checkpoint $::env(RESULTS)/3_place.odb
source flow/common.tcl
set dbu [$block getDefUnits]

# Port buffers
# Sign-off asks for a buffer or inverter between every switching port and
# the logic behind it. A port that meets a register or a gate directly gets
# a buffer beside its pin, about 1,200 of them, most on the framer and
# pass-through inputs.
set port_buffer_master BUFx2_ASAP7_75t_R
set port_buffers 0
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

# SRAM clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pin, fed from the net
# above the leaf that clocks most of its channel registers, so macro and
# registers sit one buffer below the same net. Hung on that leaf itself, the
# macro was clocked 25 to 50 ps late through a 40 um branch, and hold repair
# put up to five buffers on an SRAM input.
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
# Only a net that reaches the clock port through buffers alone will do: a
# leaf behind a clock gate would stop the macro's clock with the gate.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
}

set sram_clock_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set halo 2.0
foreach macro $macros {
  set leaves [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set register [register_behind $iterm]
    if {$register ne "" && [ungated [[$register findITerm CLK] getNet]]} {
      dict incr leaves [[[$register findITerm CLK] getNet] getName]
    }
  }
  if {[dict size $leaves] == 0} {
    error "cts: no register on an ungated leaf drives the inputs of [$macro getName]"
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
  set above [[[[net_driver $leaf] getInst] findITerm A] getNet]

  set name [string map {\\ "" [ _ ] "" . _} [$macro getName]]
  set buffer [odb::dbInst_create $block $sram_clock_master "${name}_clock_buffer"]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $above
  [$buffer findITerm Y] connect $net
  [$macro findITerm clk] connect $net

  # Beside the pin, across the halo in the channel that the pins face
  set pin [[$macro findITerm clk] getBBox]
  set box [$macro getBBox]
  set x [expr {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax] ?
    [$box xMin] - round($halo * $dbu) - [$sram_clock_master getWidth] : [$box xMax] + round($halo * $dbu)}]
  $buffer setLocation $x [expr {[$pin yMin] - [$sram_clock_master getHeight]}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
puts "cts: [llength $macros] SRAM clock pins on buffers of their own"

# Constraints against the built tree
# The port budgets now count from the mean arrival of the registers, which
# the SDC's helper finds once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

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
set_placement_padding -masters {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} -left 1 -right 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

write_db $results/4_cts.odb
write_def $results/4_cts.def
write_verilog $results/4_cts.v

source flow/clock_reports.tcl
write_clock_report $results/reports/4_cts_clocks.txt

source flow/stage_reports.tcl
write_stage_summary 4_cts
