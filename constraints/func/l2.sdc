set l2_inputs [get_ports {l2_req_valid l2_req_addr* l2_req_id* l2_req_write l2_req_size* l2_wdat_valid l2_wdat_data* l2_rsp_ready}]
set l2_outputs [get_ports {l2_req_ready l2_wdat_ready l2_rsp_valid l2_rsp_data* l2_rsp_id* l2_rsp_size* l2_rsp_last}]

# budgets count from the mean arrival of core_clk at the registers
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 500 $l2_inputs
set_input_delay {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max 550 $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs
