# Functional mode of scd_top (ps, fF)

# Clocks
set clk_period 740.7
set cfg_period 8000.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan is off in this mode: scan_en holds every scan mux on its data input and
# opens the test enable of no clock gate.
set_case_analysis 0 [get_ports scan_en]

# Drive and load at every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set cfg_outside [at_mean_arrival cfg_clk]

# Framer and frame strobe (north edge)
set framer_inputs [get_ports {fr_data[*] fr_valid fr_cal_start frame_strobe}]
set_input_delay {*}$clk_outside -max 296 $framer_inputs
set_input_delay {*}$clk_outside -min 0 $framer_inputs

# Subcarrier ports (south edge)
set_input_delay {*}$clk_outside -max 296 [get_ports {sc_req[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {sc_req[*]}]
set subcarrier_outputs [get_ports {sc_valid[*] sc_sof[*] sc_fill[*] sc_data[*]}]
set_output_delay {*}$clk_outside -max 333 $subcarrier_outputs
set_output_delay {*}$clk_outside -min 0 $subcarrier_outputs

# Pass-through bus (east in, west out)
set_input_delay {*}$clk_outside -max 407 [get_ports {rx_in_data[*] rx_in_side[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {rx_in_data[*] rx_in_side[*]}]
set_output_delay {*}$clk_outside -max 370 [get_ports {rx_out_data[*] rx_out_side[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {rx_out_data[*] rx_out_side[*]}]

# Register port (west edge)
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*]}]
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

# Scan ports (west edge), on the clock of their chain
# Chains 0 to 14 run on clk and chain 15 on cfg_clk. scan_en has no path in
# this mode but keeps the clk budget.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$cfg_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cfg_outside -max [expr {0.4 * $cfg_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$cfg_outside -min 0 [get_ports {scan_out[15]}]

# Asynchronous resets
# rst_n and cfg_rst_n are asynchronous at the pins and enter only two-flop
# synchronizers (u_reset_sync, and u_regs.u_cfg_reset_sync and
# u_regs.u_handshake_reset_sync). We bound each to one clk period so that
# the wire stays short, and drop hold, which has no meaning for them.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# Same reason as the bound above.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Register port, cfg_clk to clk
# request_flag enters u_regs.u_request_sync, and the held request fields
# (request_we, request_addr, request_wdata) are loaded in clk two cycles after
# the synchronized flag rises. Bounding flag and fields to one clk period keeps
# the fields well inside that window.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_regs.request_flag* u_regs.request_we* u_regs.request_addr* u_regs.request_wdata*}] -to [get_clocks clk]
# Hold has no meaning across the asynchronous clocks of the bound above.
set_false_path -hold -from [get_cells {u_regs.request_flag* u_regs.request_we* u_regs.request_addr* u_regs.request_wdata*}] -to [get_clocks clk]

# Register port, clk to cfg_clk
# answer_flag enters u_regs.u_answer_sync, and the held answer (answer_err,
# answer_rdata) is loaded in cfg_clk once the synchronized flag is seen, at
# least one cfg_clk period later. The same one-clk-period bound applies.
set_max_delay $clk_period -ignore_clock_latency -from [get_cells {u_regs.answer_flag* u_regs.answer_err* u_regs.answer_rdata*}] -to [get_clocks cfg_clk]
# Hold has no meaning across the asynchronous clocks of the bound above.
set_false_path -hold -from [get_cells {u_regs.answer_flag* u_regs.answer_err* u_regs.answer_rdata*}] -to [get_clocks cfg_clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macro has a typical view only, so its own delays take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
