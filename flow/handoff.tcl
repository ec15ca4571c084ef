# the abstract (EXI_VIEW lef), or one corner's timing view (slow, fast) with only that corner
# loaded, so that the fast view keeps the fast clock-to-output
set view $::env(EXI_VIEW)

if {$view eq "lef"} {
  # abstract
  read_db $::env(EXI_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(EXI_OUT)
} else {
  # one corner's libraries
  foreach lib $::env([string toupper $view]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $::env(EXI_ODB)

  # constraints as after the tree, without driving cells
  set ::clock_tree_built 1
  read_sdc $::env(EXI_SDC)
  read_spef $::env(EXI_SPEF)
  report_worst_slack -max
  report_worst_slack -min

  # timing view
  write_timing_model -library_name exi_top_$view -cell_name exi_top $::env(EXI_OUT)
}
