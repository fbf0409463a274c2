# scan shift at 200 MHz, every domain on core_clk
create_clock -name core_clk -period 5000 [get_ports core_clk]

# the write lanes still forward core_clk inverted
create_generated_clock -name tx_fclk0 -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk0]
create_generated_clock -name tx_fclk1 -source [get_ports core_clk] -divide_by 1 -invert [get_ports tx_fclk1]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
