# functional mode: the test clock muxes pass the functional clocks and the scan enable is low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
