source [file join [file dirname [info script]] sram_lead_ideal.tcl]

# setup repair at placement, before the tree, with LVT and SLVT at hand
estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -setup_margin $::env(EXI_PLACE_SETUP_MARGIN) -verbose
report_worst_slack -max
report_tns
