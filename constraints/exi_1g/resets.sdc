set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -max 4000 [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports reg_rst_n]

# core_rst_n is asynchronous at its pin and meets a two-stage synchronizer in the core domain;
# the bound of one core_clk period (1.0 ns) keeps the wire to the first stage short
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
# reg_rst_n is asynchronous at its pin and meets a two-stage synchronizer in the register domain;
# it is bounded by one reg_clk period, with the register port's input budget inside it
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n]
# an asynchronous reset has no hold relation to the clock; its synchronizer takes the metastability
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
