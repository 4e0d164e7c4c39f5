# Functional SDC whose port delay of frame_strobe counts from a register that the netlist does not have
/\[get_ports {frame_strobe}\]$/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_missing.flop$_DFF_P_\/CLK}]/
