# data valid from 380 ps before to 380 ps after each rising edge of the forwarded clock at the pins
foreach lane {0 1} {
  set lane_outputs [get_ports "tx${lane}_valid tx${lane}_tag* tx${lane}_data*"]
  set_output_delay -clock tx_fclk$lane -max 380 $lane_outputs
  set_output_delay -clock tx_fclk$lane -min -380 $lane_outputs
}

# core_clk's high time may lie anywhere from 480 ps to 520 ps at its pin, so the forwarded clock's edge can
# move 20 ps either way against the launching edge; the window is narrowed by that on both sides
foreach lane {0 1} {
  set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks tx_fclk$lane] -setup 50
  set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks tx_fclk$lane] -hold 28
}
