# Shift SDC with scan_en held at 0, as in the functional mode
s/^set_case_analysis 1 \[get_ports {scan_en}\]$/set_case_analysis 0 [get_ports {scan_en}]/
