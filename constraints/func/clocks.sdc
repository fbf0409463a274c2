# core and configuration clocks, one PLL, rising edges aligned
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 2000 [get_ports cfg_clk]

# forwarded read clocks, each asynchronous to core_clk and to the other
create_clock -name rx_clk0 -period 1000 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 1000 [get_ports rx_clk1]

# forwarded write clocks, core_clk inverted at the lane
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk1]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
