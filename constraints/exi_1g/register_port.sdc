set reg_outside [at_mean_arrival reg_clk]

# inputs
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs

# outputs
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs
