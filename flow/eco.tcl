source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] crpr.tcl]

# the mode's constraints and sign-off's parasitics
# shift times both clocks as one, which the flow's constraints do not, so paths between reg_clk
# and core_clk are repaired only here
set ::clock_tree_built 1
source $::env(EXI_ECO_SDC)
read_spef -corner slow $::env(EXI_ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(EXI_ECO_SPEF_DIR)/FF.spef
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# only new and resized cells move
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# reroute the nets of changed cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 991 "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells more, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

report_worst_slack -max
report_worst_slack -min

# the database goes on with the flow's constraints
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
