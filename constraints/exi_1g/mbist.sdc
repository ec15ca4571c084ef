# release 3.0 (the 1.0 GHz grade), memory test mode
set constraints_dir [file dirname [info script]]

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
source [file join $constraints_dir clock_margins.sdc]

# memory test runs at speed with scan off; bist_mode only changes during a core reset
set_case_analysis 1 [get_ports bist_mode]
# scan is off while the memory test runs
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source [file join $constraints_dir port_electrical.sdc]
source /opt/signoff/sdc.tcl
source [file join $constraints_dir north.sdc]
source [file join $constraints_dir register_port.sdc]
source [file join $constraints_dir bist_status.sdc]
source [file join $constraints_dir scan_idle.sdc]
source [file join $constraints_dir crossings.sdc]
source [file join $constraints_dir resets.sdc]
