set site_width 0.054
set row_height 0.270

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master == "NULL"} {
    utl::error FLW 901 "macro master $name is not loaded"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [master_size fakeram7_256x256] node_width node_height
lassign [master_size fakeram_256x128] master_width master_height
lassign [master_size fakeregfile_32x46] queue_width queue_height
lassign [master_size fakeram7_256x32] timer_width timer_height

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# back-to-back macros are kept M4's wide-metal spacing apart, since on the site grid alone their
# obstructions came 14 to 20 nm apart and the router reported spacing faults
set back_to_back 0.072

# west lane columns
set channel_w1 $::env(EXI_CHANNEL_W1)
set node_a_x 0.0
set node_b_x [snap_up [expr {$node_width + $channel_w1}] $site_width]
set master_x [snap_up [expr {$node_b_x + $node_width + $back_to_back}] $site_width]
set column_west [expr {$master_x + $master_width}]

# east lane columns, mirrored
set east_node_a_x [snap_down [expr {$core_width - $node_width}] $site_width]
set east_node_b_x [snap_down [expr {$core_width - $node_b_x - $node_width}] $site_width]
set east_master_x [snap_down [expr {$east_node_b_x - $back_to_back - $master_width}] $site_width]
set column_east $east_master_x
set column_width [expr {$column_east - $column_west}]
if {$column_width < 60.0} {
  utl::error FLW 902 "central column of $column_width um is too narrow for the lane control"
}

# tiers from south to north
set lower_y 0.0
set upper_y [snap_up [expr {$node_height + $::env(EXI_TIER_GAP)}] $row_height]
set tier_gap_bottom $node_height
set tier_gap_top $upper_y
set north_strip_bottom [expr {$upper_y + $node_height}]
set north_strip_height [expr {$core_height - $north_strip_bottom}]
if {$north_strip_height < 30.0} {
  utl::error FLW 903 "north strip of $north_strip_height um is too low for ingress and command path"
}

# queue pairs over lane 0
set queue_y [snap_up [expr {$north_strip_bottom + $::env(EXI_QUEUE_LIFT)}] $row_height]
set queue_pair_width [expr {[snap_up $queue_width $site_width] + $queue_width}]
set queue_pair2_x [snap_down [expr {$column_west - $queue_pair_width}] $site_width]
set queue_pair1_x [snap_down [expr {$queue_pair2_x - $::env(EXI_QUEUE_CHANNEL) - $queue_pair_width}] $site_width]

# timer macro
set timer_x [snap_down [expr {($core_width - $timer_width) / 2.0}] $site_width]
set timer_y 0.0
