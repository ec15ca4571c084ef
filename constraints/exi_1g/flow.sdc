# release 3.0 (the 1.0 GHz grade), the constraints of synthesis and layout
set constraints_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source [file join $constraints_dir clock_margins.sdc]

# layout is timed with scan_mode low, as in func and mbist; scan_en and bist_mode stay free,
# so that shift and collar paths are repaired with the functional ones
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraints_dir port_electrical.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints_dir north.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir bist_status.sdc]
# scan_en reaches every flop, and sign-off times it only in shift, at 10 ns; in layout it keeps release 2.x's
# 735 ps path budget, since the north input delay of 475 ps would leave its tree 485 ps at 1.0 GHz
set scan_input_max 225
source [file join $constraints_dir scan_ports.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir resets.sdc]

set_input_delay {*}[at_mean_arrival core_clk] 0 [get_ports bist_mode]
# bist_mode is static, changing only during a core reset, so it is bounded like the resets
set_max_delay 1000 -ignore_clock_latency -from [get_ports bist_mode]
# a static input has no hold relation to the clock
set_false_path -hold -from [get_ports bist_mode]
