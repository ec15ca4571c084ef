# the nets from the queue banks to the east lanes cross the central column in the gap between the
# upper tier and the queue banks, and the gates that placement put there took their horizontal tracks
# (record Keep-out at the column's north end); the keep-out is soft because the rows' taps and end caps
# lie under it
set block [ord::get_db_block]

proc macro_box {block pattern} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  return $boxes
}

set west_master [lindex [macro_box $block u_lane0.u_master.u_ram] 0]
set east_master [lindex [macro_box $block u_lane1.u_master.u_ram] 0]
set tier_top [expr {max([$west_master yMax], [$east_master yMax])}]
set queue_bottom [lindex [lsort -integer [lmap box [macro_box $block u_ingress.u_queue*.u_ram] {$box yMin}]] 0]

# lower half of the gap, across the column
set x_low [$west_master xMax]
set x_high [$east_master xMin]
set y_low $tier_top
set y_high [expr {$tier_top + ($queue_bottom - $tier_top) / 2}]
set keepout [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
$keepout setSoft
puts [format "keep-out at the column's north end: (%.2f %.2f) to (%.2f %.2f) um" \
  [ord::dbu_to_microns $x_low] [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $x_high] [ord::dbu_to_microns $y_high]]
