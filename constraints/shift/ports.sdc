# every port on core_clk while shifting, apart from the clock and reset pins and scan_mode
set inputs [get_ports -filter "direction == input" {l2_* sch_* rx0_* rx1_* axi_* scan_en scan_in*}]
set outputs [get_ports -filter "direction == output" {l2_* sch_* tx0_* tx1_* axi_* scan_out*}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 1000 $outputs
set_output_delay {*}$outside -min 0 $outputs
