# Functional SDC whose port delays of frame_strobe count from a register inside the block, as write_sdc gives the constraints' own
/^set_input_delay .*\[get_ports {frame_strobe}\]$/s/ \[get_ports {frame_strobe}\]$/ -reference_pin [get_pins {u_missing.flop$_DFF_P_\/CLK}] [get_ports {frame_strobe}]/
