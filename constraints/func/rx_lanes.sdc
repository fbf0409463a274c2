# data valid from 350 ps before to 350 ps after each rising edge at the pins
foreach lane {0 1} {
  set lane_inputs [get_ports "rx${lane}_valid rx${lane}_tag* rx${lane}_data*"]
  set_input_delay -clock rx_clk$lane -max 650 $lane_inputs
  set_input_delay -clock rx_clk$lane -min 350 $lane_inputs
}
