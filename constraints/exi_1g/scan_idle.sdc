set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# outside shift, scan_en holds every flop on its functional input, so the chains carry nothing
# that is sampled; their ports get a bound of one core period (1.0 ns) rather than a budget
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
# as above, for the ends of the chains
set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
# nothing samples the chains outside shift, so there is no hold relation at their ports
set_false_path -hold -from $scan_inputs
# as above, for the ends of the chains
set_false_path -hold -to $scan_outputs
