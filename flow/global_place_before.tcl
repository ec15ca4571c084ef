source [file join $::env(EXI_FLOW_DIR) port_buffers.tcl]
source [file join $::env(EXI_FLOW_DIR) exi_1g crossing_keepout.tcl]
