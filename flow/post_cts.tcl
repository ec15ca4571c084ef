# After the tree: SRAM clocks back on taps, the constraints again with propagated clocks and
# port budgets from the built tree, then setup and hold repair at both corners.
source [file join [file dirname [info script]] clock_taps.tcl]

set ::clock_tree_built 1
source $::env(EXI_SDC)
estimate_parasitics -placement

set clock_report [file join $::env(REPORTS_DIR) cts_clocks.txt]
report_clock_latency > $clock_report
report_clock_skew >> $clock_report
report_clock_skew -hold >> $clock_report

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $clock_report
report_worst_slack -min >> $clock_report
report_tns >> $clock_report
