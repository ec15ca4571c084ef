# release 3.0 (the 1.0 GHz grade), functional mode; every bound of one core period is 1 ns here
set constraints_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source [file join $constraints_dir clock_margins.sdc]

# functional mode holds memory test and scan off; bist_mode only changes during a core reset
set_case_analysis 0 [get_ports {bist_mode scan_mode scan_en}]

source [file join $constraints_dir port_electrical.sdc]
source /opt/signoff/sdc.tcl
# north ports: the abutting block's 475 ps in and 500 ps out, unchanged at 1.0 GHz
source [file join $constraints_dir north.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir bist_status.sdc]
source [file join $constraints_dir scan_idle.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir resets.sdc]
