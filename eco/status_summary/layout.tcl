# status_summary: metal revision 1 of the block at 8, on named spares

# Answer bit 8 + s of the register port must become
#   D | load & (!forced & idle_start & is_status & !we & marker_missed[s])
# and bit 8 also | load & (!forced & idle_start & is_id & !we), which is
# exactly when the answer register takes read_value. The decode terms
# arrive late (is_status about 690 ps after the edge at SS), so they are
# combined in the register-port cluster beside the answer registers, and
# only the early marker_missed outputs travel from the south clusters,
# through buffers. The load meets the bracket in the input pair (A1, A2)
# of the last gate of each bit, which holds the register and has over
# 90 ps of setup slack at SS. The read-multiplexer input (B) of that gate
# keeps its wire and its timing.
#   AO21 bits:         A1 A2 <- AO22(A1, A2, load, k)           = A1 & A2 | load & k
#   OAI21, OAI22 bits: A1 A2 <- INV(OAI22(A1, A2, !load, !k))  = (A1 | A2) & !(load & k)

# The patch session lifts dont_touch around this file.
proc eco_pin {inst_name pin_name net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc eco_flop {name} {
  set flop [[ord::get_db_block] findInst "$name\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "eco: no register $name"
  }
  return $flop
}

proc eco_marker_n {subcarrier} {
  return [[[[eco_flop "u_regs.marker_missed\\\[$subcarrier\\\]"] findITerm QN] getNet] getName]
}

# Sources of the base netlist
set answer_load net20399
set answer_load_n net14554
set forced net19567
set idle_start net13554
set is_status_n net11764
set is_id net19908
set command_we net20173

# marker_missed of each subcarrier from its south cluster: inverted
# where the term below wants it high, buffered where it wants it low
set marker_cells {
  0 spare_south1_16_INVx1 {}
  1 {}                    spare_south1_24_BUFx4
  2 {}                    spare_south2_24_BUFx4
  3 spare_south2_14_INVx1 spare_south2_25_BUFx4
  4 spare_south2_15_INVx1 spare_south2_26_BUFx4
  5 {}                    spare_south2_27_BUFx4
  6 spare_south2_16_INVx1 spare_south2_20_BUFx2
  7 spare_south2_17_INVx1 spare_south2_21_BUFx2
}
foreach {subcarrier inverter buffer} $marker_cells {
  set net [eco_marker_n $subcarrier]
  set name eco_marker_n_$subcarrier
  if {$inverter ne {}} {
    eco_pin $inverter A $net
    set net eco_marker_local_$subcarrier
    set name eco_marker_$subcarrier
    eco_pin $inverter Y [expr {$buffer ne {} ? $net : $name}]
  }
  if {$buffer ne {}} {
    eco_pin $buffer A $net
    eco_pin $buffer Y $name
  }
}

# Reads of STATUS and ID that execute: !forced & idle_start & !we & decode.
# is_status is the latest source, so it enters at the last gate.
eco_pin spare_regs_10_NOR2x1 A $forced
eco_pin spare_regs_10_NOR2x1 B $command_we
eco_pin spare_regs_10_NOR2x1 Y eco_read_free
eco_pin spare_regs_4_NAND2x1 A eco_read_free
eco_pin spare_regs_4_NAND2x1 B $idle_start
eco_pin spare_regs_4_NAND2x1 Y eco_read_start_n
eco_pin spare_regs_11_NOR2x1 A $is_status_n
eco_pin spare_regs_11_NOR2x1 B eco_read_start_n
eco_pin spare_regs_11_NOR2x1 Y eco_status_common
eco_pin spare_regs_20_INVx1 A eco_status_common
eco_pin spare_regs_20_INVx1 Y eco_status_common_n
eco_pin spare_regs_21_INVx1 A $is_id
eco_pin spare_regs_21_INVx1 Y eco_is_id_n
eco_pin spare_regs_12_NOR2x1 A eco_is_id_n
eco_pin spare_regs_12_NOR2x1 B eco_read_start_n
eco_pin spare_regs_12_NOR2x1 Y eco_id_common

# Bracket terms k(s), and !k(s) where the last gate is an OAI
eco_pin spare_regs_30_AOI22x1 A1 eco_status_common
eco_pin spare_regs_30_AOI22x1 A2 eco_marker_0
eco_pin spare_regs_30_AOI22x1 B1 eco_id_common
eco_pin spare_regs_30_AOI22x1 B2 eco_id_common
eco_pin spare_regs_30_AOI22x1 Y eco_term_n_0
eco_pin spare_regs_62_INVx1 A eco_term_n_0
eco_pin spare_regs_62_INVx1 Y eco_term_0
set term_cells {
  1 spare_regs_14_NOR2x1
  2 spare_regs_15_NOR2x1
  5 spare_regs_56_NOR2x1
}
foreach {subcarrier cell} $term_cells {
  eco_pin $cell A eco_status_common_n
  eco_pin $cell B eco_marker_n_$subcarrier
  eco_pin $cell Y eco_term_$subcarrier
}
set term_n_cells {
  3 spare_regs_5_NAND2x1
  4 spare_regs_6_NAND2x1
  6 spare_regs_7_NAND2x1
  7 spare_regs_8_NAND2x1
}
foreach {subcarrier cell} $term_n_cells {
  eco_pin $cell A eco_status_common
  eco_pin $cell B eco_marker_$subcarrier
  eco_pin $cell Y eco_term_n_$subcarrier
}

# In front of each answer register
set hold_cells {
  8  spare_regs_42_AO22x1  {}
  9  spare_regs_43_AO22x1  {}
  10 spare_regs_44_AO22x1  {}
  11 spare_regs_34_OAI22x1 spare_regs_16_INVx1
  12 spare_regs_35_OAI22x1 spare_regs_17_INVx1
  13 spare_regs_45_AO22x1  {}
  14 spare_regs_36_OAI22x1 spare_regs_18_INVx1
  15 spare_regs_37_OAI22x1 spare_regs_19_INVx1
}
set block [ord::get_db_block]
foreach {bit cell inverter} $hold_cells {
  set flop [eco_flop "u_regs.answer_rdata\\\[$bit\\\]"]
  set gate {}
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set kind [[$gate getMaster] getName]
  set old_a1 [[[$gate findITerm A1] getNet] getName]
  set old_a2 [[[$gate findITerm A2] getNet] getName]
  set subcarrier [expr {$bit - 8}]
  eco_pin $cell A1 $old_a1
  eco_pin $cell A2 $old_a2
  if {[string match AO21* $kind] && $inverter eq {}} {
    eco_pin $cell B1 $answer_load
    eco_pin $cell B2 eco_term_$subcarrier
    eco_pin $cell Y eco_hold_$bit
  } elseif {[regexp {^OAI2[12]x} $kind] && $inverter ne {}} {
    eco_pin $cell B1 $answer_load_n
    eco_pin $cell B2 eco_term_n_$subcarrier
    eco_pin $cell Y eco_hold_n_$bit
    eco_pin $inverter A eco_hold_n_$bit
    eco_pin $inverter Y eco_hold_$bit
  } else {
    error "eco: answer bit $bit ends in $kind, which this patch does not expect"
  }
  eco_pin [$gate getName] A1 eco_hold_$bit
  eco_pin [$gate getName] A2 eco_hold_$bit
}
