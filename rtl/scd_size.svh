// Subcarriers per block, 4 to 8
`ifndef SCD_SUBCARRIERS
`define SCD_SUBCARRIERS 7
`endif
