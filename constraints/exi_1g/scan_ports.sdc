# scan_in and scan_en enter on core_clk, with the 4 ns budget in shift and the tighter north budget in layout;
# every chain ends on register-domain flops, so scan_out leaves on reg_clk
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}[at_mean_arrival core_clk] -max $scan_input_max $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $scan_inputs
set_output_delay {*}[at_mean_arrival reg_clk] -max 4000 [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival reg_clk] -min 0 [get_ports scan_out*]
