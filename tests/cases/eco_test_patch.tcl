# Test patch of the metal-only ECO stage: spares of cluster regs on nets of two answer registers

set rdata0 [$block findInst {u_regs.answer_rdata\[0\]$_DFFE_PP_}]
set rdata1 [$block findInst {u_regs.answer_rdata\[1\]$_DFFE_PP_}]
set buffer [$block findInst spare_regs_22_BUFx2]
set nand [$block findInst spare_regs_4_NAND2x1]
set inverter [$block findInst spare_regs_16_INVx1]

# A buffer as one more load on the data input of answer_rdata[0], output open
[$buffer findITerm A] connect [[$rdata0 findITerm D] getNet]

# A NAND2 of the data input of answer_rdata[1] and the output of
# answer_rdata[0], driving a new net into an inverter
set nand_out [odb::dbNet_create $block eco_test_nand_y]
[$nand findITerm A] connect [[$rdata1 findITerm D] getNet]
[$nand findITerm B] connect [[$rdata0 findITerm QN] getNet]
[$nand findITerm Y] connect $nand_out
[$inverter findITerm A] connect $nand_out
