include = "signoff/scd_top_sc8.limits.toml"
design = "designs/scd_top_sc8_status_summary.json"

[vars]
layout = "6_final"

[files]
# The resynthesized patched RTL, and the patched layout of the base
synth = "build/scd_top_sc8_status_summary/1_synth.v"
def = "build/scd_top_sc8_status_summary/$layout.def"
gds = "build/scd_top_sc8_status_summary/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after a first placement"

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_flag", "u_regs.answer_flag"]
reason = "four-phase handshake flags, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_we", "u_regs.request_addr", "u_regs.request_wdata"]
reason = "request fields held in cfg_clk from before the request flag rises until the answer is seen; clk loads them only once the synchronized flag is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_err", "u_regs.answer_rdata"]
reason = "answer held in clk from before the answer flag rises until the request flag falls; cfg_clk loads it only once the synchronized flag is high"

# Pin resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous at the pins; rst_n enters u_reset_sync, cfg_rst_n enters u_regs.u_cfg_reset_sync and u_regs.u_handshake_reset_sync"

# Committed hand-off views of the released block, as make views writes them
[[rebuilt]]
committed = "views/scd_top_sc8_status_summary/scd_top.lef"
built = "build/scd_top_sc8_status_summary/views/scd_top.lef"

[[rebuilt]]
committed = "views/scd_top_sc8_status_summary/scd_top_*.lib"
built = "build/scd_top_sc8_status_summary/views/scd_top_*.lib"

[[rebuilt]]
committed = "views/scd_top_sc8_status_summary/scd_top_pins.txt"
built = "build/scd_top_sc8_status_summary/views/scd_top_pins.txt"

[[rebuilt]]
committed = "views/scd_top_sc8_status_summary/scd_top_*_clocks.txt"
built = "build/scd_top_sc8_status_summary/views/scd_top_*_clocks.txt"

# Metal-only change of the base's final layout
[frozen]
start = "build/scd_top_sc8/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "status_summary connects named spare cells and routes only the changed nets, so cells, fill, pins and the clock tree stay and only signal metal below M8 changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The nets that the patch connects: 39 new nets, 24 nets of the base that
# gain or lose a load, and 7 tie nets whose spares were taken
[[goal]]
figure = "nets_rerouted"
min = 70
max = 70
