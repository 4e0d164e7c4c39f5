# Shift SDC whose maximum input delay of sc_req[0] names a port that the block does not have
/^set_input_delay .* -max .*\[get_ports {sc_req\[0\]}\]$/s/{sc_req\[0\]}/{sc_request[0]}/
