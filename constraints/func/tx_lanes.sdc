# data valid from 380 ps before to 380 ps after each rising edge of the forwarded clock at the pins
foreach lane {0 1} {
  set lane_outputs [get_ports "tx${lane}_valid tx${lane}_tag* tx${lane}_data*"]
  set_output_delay -clock tx_fclk$lane -max 380 $lane_outputs
  set_output_delay -clock tx_fclk$lane -min -380 $lane_outputs
}
