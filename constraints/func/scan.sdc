set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# In func the scan enable is held low, so the scan inputs reach no register's state. Their paths into the read
# lanes' chains keep the shift period as their bound in place of the lanes' crossing bound.
set_max_delay 5000 -from [get_ports scan_in*] -to [get_clocks {rx_clk0 rx_clk1}]
