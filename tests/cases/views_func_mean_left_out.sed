# Functional SDC whose maximum input delay of rx_in_data[7] is the bare budget, without the mean clock arrival
/^set_input_delay .* -max .*\[get_ports {rx_in_data\[7\]}\]$/s/^set_input_delay [0-9.]* /set_input_delay 407.000 /
