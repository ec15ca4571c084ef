source [file join $::env(EXI_FLOW_DIR) port_buffers.tcl]
source [file join $::env(EXI_GRADE_FLOW_DIR) crossing_keepout.tcl]
