set core_outside [at_mean_arrival core_clk]
set north_patterns {lkreq_* lkrsp_* cmd_* ntf_*}

# inputs
set north_inputs [get_ports -filter "direction == input" $north_patterns]
set_input_delay {*}$core_outside -max 475 $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs

# outputs
set north_outputs [get_ports -filter "direction == output" $north_patterns]
set_output_delay {*}$core_outside -max 500 $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs
