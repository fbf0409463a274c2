set sch_inputs [get_ports sch_credit]
set sch_outputs [get_ports {sch_cmd_valid sch_cmd_write sch_cmd_meta sch_cmd_addr* sch_cmd_tag*}]

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 400 $sch_inputs
set_input_delay {*}$outside -min 0 $sch_inputs
set_output_delay {*}$outside -max 400 $sch_outputs
set_output_delay {*}$outside -min 0 $sch_outputs
