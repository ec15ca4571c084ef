set constraints_dir [file dirname [info script]]

# clocks, both from the tester at 100 MHz in phase, so paths between them are timed as one domain
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source [file join $constraints_dir clock_margins.sdc]

# scan shift with memory test off; scan_en stays a timed input
set_case_analysis 1 [get_ports scan_mode]
# bist_mode only changes during a core reset and is low under scan
set_case_analysis 0 [get_ports bist_mode]

source [file join $constraints_dir port_electrical.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints_dir north.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir bist_status.sdc]
set scan_input_max 4000
source [file join $constraints_dir scan_ports.sdc]
source [file join $constraints_dir resets.sdc]
