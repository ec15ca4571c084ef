source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EXI_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join $::env(EXI_FLOW_DIR) crpr.tcl]

# a placed stage has ideal clocks, a later one its tree
set ::clock_tree_built [expr {[string compare $::env(EXI_STAGE) 4] > 0}]
source $::env(EXI_SDC)
if {[string match 3_* $::env(EXI_STAGE)]} {
  source [file join [file dirname [info script]] sram_lead_ideal.tcl]
  estimate_parasitics -placement
} elseif {[string match 4_* $::env(EXI_STAGE)]} {
  estimate_parasitics -placement
} elseif {[string match 6_* $::env(EXI_STAGE)]} {
  read_spef [file join $::env(RESULTS_DIR) $::env(EXI_STAGE).spef]
} else {
  estimate_parasitics -global_routing
}

set report [file join $::env(REPORTS_DIR) $::env(EXI_STAGE)_timing.txt]
set out [open $report w]
puts $out "stage $::env(EXI_STAGE)"
puts $out "setup wns [sta::worst_slack_cmd max] tns [sta::total_negative_slack_cmd max]"
puts $out "hold wns [sta::worst_slack_cmd min]"
close $out
report_tns >> $report
report_checks -path_delay max -group_path_count 40 -format end >> $report
report_checks -path_delay max -group_path_count 6 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -group_path_count 20000 -slack_max 0 -format end > [file join $::env(REPORTS_DIR) $::env(EXI_STAGE)_violators.txt]
utl::info FLW 949 "timing of $::env(EXI_STAGE) in $report"

# paths out of and into the macros, for the SRAM lead
set macros [get_cells -hierarchical -filter "ref_name =~ fake*" *]
set out [open $report a]
puts $out "macro read paths, worst setup: [get_property [lindex [find_timing_paths -from $macros -path_delay max] 0] slack]"
puts $out "macro input paths, worst setup: [get_property [lindex [find_timing_paths -to $macros -path_delay max] 0] slack]"
puts $out "macro input paths, worst hold: [get_property [lindex [find_timing_paths -to $macros -path_delay min] 0] slack]"
close $out
