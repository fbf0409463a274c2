# the test clock muxes at the roots of the configuration and read lane trees select core_clk
set_case_analysis 1 [get_ports scan_mode]
