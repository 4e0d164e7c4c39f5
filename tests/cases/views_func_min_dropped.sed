# Functional SDC without the minimum input delay of fr_valid
/^set_input_delay .* -min .*\[get_ports {fr_valid}\]$/d
