source [file join [file dirname [info script]] geometry.tcl]

proc find_macro {master_pattern path_pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $path_pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "[llength $found] macros of $master_pattern match $path_pattern, expected one"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# lanes, node bank A at the die edge
# fakeram pins are on the left edge in R0, so MY turns them east
foreach {lane west y} [list 0 1 $upper_y 1 0 $upper_y 2 1 $lower_y 3 0 $lower_y] {
  set node_a [find_macro fakeram7_256x256 "u_lane${lane}\\M.*u_node_a\\M"]
  set node_b [find_macro fakeram7_256x256 "u_lane${lane}\\M.*u_node_b\\M"]
  set master [find_macro fakeram_256x128 "u_lane${lane}\\M.*u_master\\M"]
  if {$west} {
    place_fixed $node_a $node_a_x $y MY
    place_fixed $node_b $node_b_x $y R0
    place_fixed $master $master_x $y MY
  } else {
    place_fixed $node_a $east_node_a_x $y R0
    place_fixed $node_b $east_node_b_x $y MY
    place_fixed $master $east_master_x $y R0
  }
}

# queue pairs back to back, pins outward
# a generated u_queue names queue K by index instead of u_queue<K>
foreach {queue x orientation} [list \
    0 $queue_pair1_x R0 \
    1 [snap_up [expr {$queue_pair1_x + $queue_width}] $site_width] MY \
    2 $queue_pair2_x R0 \
    3 [snap_up [expr {$queue_pair2_x + $queue_width}] $site_width] MY] {
  set pattern "u_ingress\\M.*(u_queue$queue\\M|queue\\\\?\\\[$queue\\\\?\\\])"
  place_fixed [find_macro fakeregfile_32x46 $pattern] $x $queue_y $orientation
}

place_fixed [find_macro fakeram7_256x32 "u_timer\\M"] $timer_x $timer_y R0

# none is left to the macro placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 912 "macro [$inst getName] has no place in the floorplan"
  }
}
