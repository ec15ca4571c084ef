source [file join $::env(EXI_FLOW_DIR) port_buffers_at_pins.tcl]
source [file join $::env(EXI_GRADE_FLOW_DIR) compare_place.tcl]
