set bist_outputs [get_ports {bist_done bist_fail}]

# bist_done and bist_fail are levels that hold from the end of the March until the next core reset,
# sampled by the tester long after they settle, so they get a bound of one core period (1.0 ns) rather than a budget
set_max_delay 1000 -ignore_clock_latency -to $bist_outputs
# a level sampled at rest has no hold relation to the clock
set_false_path -hold -to $bist_outputs
