# status_summary: metal revision 1 of the block at 8, on named spares

# Each answer bit 8 + s of the register port takes an OR of its present
# D net and the qualified summary term:
#   D = D_base | read_load & (is_status & !we & marker_missed[s])
# and bit 8 also | read_load & (is_id & !we), where read_load is
# answer_load & !answer_forced & the executor idle with execute_start, the
# case in which the answer register takes read_value.
# The OR is one AO22 per bit with both A inputs on the old D net, so the
# read multiplexer keeps its timing and gains one gate. The terms are
# built beside their sources: the load qualifier from the answer
# registers' own select nets in the register-port cluster, and the
# marker terms in the south clusters over the marker_missed flops.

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
  # Spares and their tie nets are dont_touch, which also bars a change of
  # connection, so each edit lifts the flag and sets it again.
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set net_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_held
  }
  $iterm connect $net
  $inst setDoNotTouch $inst_held
}

# The D net of an answer register, by query
proc eco_answer_d {bit} {
  set block [ord::get_db_block]
  set flop [$block findInst "u_regs.answer_rdata\\\[$bit\\\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    error "eco: no answer register $bit"
  }
  return [list $flop [[[$flop findITerm D] getNet] getName]]
}

# Sources of the base netlist
set answer_load_n net14554
set forced_n net13914
set execute_idle_start net13554
set is_status_n net11764
set is_id net19908
set command_we net20173
proc marker_missed_n {subcarrier} {
  set flop [[ord::get_db_block] findInst "u_regs.marker_missed\\\[$subcarrier\\\]\$_DFFE_PP_"]
  return [[[$flop findITerm QN] getNet] getName]
}

# Load qualifier: answer_load & !answer_forced & idle & execute_start
eco_pin spare_regs_4_NAND2x1 A $forced_n
eco_pin spare_regs_4_NAND2x1 B $execute_idle_start
eco_pin spare_regs_4_NAND2x1 Y eco_simple_n
eco_pin spare_regs_10_NOR2x1 A $answer_load_n
eco_pin spare_regs_10_NOR2x1 B eco_simple_n
eco_pin spare_regs_10_NOR2x1 Y eco_read_load

# STATUS read term: is_status & !command_we, and its inverse
eco_pin spare_south1_12_NOR2x1 A $is_status_n
eco_pin spare_south1_12_NOR2x1 B $command_we
eco_pin spare_south1_12_NOR2x1 Y eco_status_read
eco_pin spare_south1_14_INVx1 A eco_status_read
eco_pin spare_south1_14_INVx1 Y eco_status_read_n

# Summary bit terms of subcarriers 1 to 7
set term_cells {
  1 spare_south1_8_NOR2x1
  2 spare_south2_8_NOR2x1
  3 spare_south2_9_NOR2x1
  4 spare_south2_10_NOR2x1
  5 spare_south2_11_NOR2x1
  6 spare_south2_12_NOR2x1
  7 spare_south2_13_NOR2x1
}
foreach {subcarrier cell} $term_cells {
  eco_pin $cell A eco_status_read_n
  eco_pin $cell B [marker_missed_n $subcarrier]
  eco_pin $cell Y eco_summary_$subcarrier
}

# Bit 8: !we & (is_status & marker_missed[0] | is_id)
eco_pin spare_south1_9_NOR2x1 A $is_status_n
eco_pin spare_south1_9_NOR2x1 B [marker_missed_n 0]
eco_pin spare_south1_9_NOR2x1 Y eco_status_marker_0
eco_pin spare_south1_10_NOR2x1 A eco_status_marker_0
eco_pin spare_south1_10_NOR2x1 B $is_id
eco_pin spare_south1_10_NOR2x1 Y eco_bit8_n
eco_pin spare_south1_11_NOR2x1 A $command_we
eco_pin spare_south1_11_NOR2x1 B eco_bit8_n
eco_pin spare_south1_11_NOR2x1 Y eco_summary_0

# The OR in front of each answer register
set or_cells {
  8 spare_regs_42_AO22x1
  9 spare_regs_43_AO22x1
  10 spare_regs_44_AO22x1
  11 spare_regs_45_AO22x1
  12 spare_regs_88_AO22x1
  13 spare_regs_89_AO22x1
  14 spare_regs_90_AO22x1
  15 spare_regs_91_AO22x1
}
foreach {bit cell} $or_cells {
  lassign [eco_answer_d $bit] flop base_d
  eco_pin $cell A1 $base_d
  eco_pin $cell A2 $base_d
  eco_pin $cell B1 eco_read_load
  eco_pin $cell B2 eco_summary_[expr {$bit - 8}]
  eco_pin $cell Y eco_answer_d_$bit
  eco_pin [$flop getName] D eco_answer_d_$bit
}
