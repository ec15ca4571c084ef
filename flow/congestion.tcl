read_db $env(EXI_ODB)
source $env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $env(EXI_REPORT) -allow_congestion -verbose
