# the register port crosses by a request and acknowledge synchronized in the receiving domain, with its data held
# until the handshake completes, so only the skew of the data needs a bound, one core_clk period (1.0 ns)
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# no hold relation exists between the asynchronous clocks; the synchronizers take the metastability
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# read data and the acknowledge return the same way, bounded alike
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# no hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
