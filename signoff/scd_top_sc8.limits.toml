# Carberry-SCD at SUBCARRIERS = 8 (32 SRAM macros), flat top level: the specification's targets
kind = "block"
kit = "asap7"

# Ceiling: twice the 82,000-cell estimate at SUBCARRIERS = 8, as planned
cells = 164000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM macro draws 3.0 mW at its full access rate (an estimate)
[power.macro_mw]
fakeram_256x64 = 3.0

# Clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# Every port: driver and load
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Functional port budgets
[[timing.port]]
name = ["fr_*", "frame_strobe"]
modes = ["func"]
input_ns = [0.0, 0.296]

[[timing.port]]
name = ["sc_*"]
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.333]

[[timing.port]]
name = ["rx_in_*"]
modes = ["func"]
input_ns = [0.0, 0.407]

[[timing.port]]
name = ["rx_out_*"]
modes = ["func"]
output_ns = [0.0, 0.370]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Scan shift: every port at 40% of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Sustained workload throughput, from the testbench's FIGURE lines
[[goal]]
figure = "bench_in_bits_per_cycle"
min = 640.0

[[goal]]
figure = "bench_out_peak_bits_per_cycle"
min = 128.0

# Outline, fixed at the first layout at SUBCARRIERS = 8: 62% starting
# utilization of the netlist at 8, with the width that the 32-macro field
# needs, gives a 383.184 x 174.690 um die (66,938.4 um2)
[[goal]]
figure = "die_area_um2"
max = 66940.0
