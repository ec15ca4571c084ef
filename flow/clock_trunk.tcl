source [file join [file dirname [info script]] geometry.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set trunk_master $::env(EXI_TRUNK_BUFFER)
set tap_master $::env(EXI_TAP_BUFFER)

# clock wires are estimated as M5, where the builder routes them, not by the platform's mean
set_wire_rc -clock -layer M5

proc micron {value} {
  return [ord::microns_to_dbu $value]
}

proc clock_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block $name]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [micron $x] [micron $y]
  $buffer setPlacementStatus PLACED
  return $output_net
}

# SRAM clock pins come off core_clk until clock_taps.tcl hangs them back, or the builder gives them a tree of their own
set core_clock [$block findNet core_clk]
set ::exi_macro_clock_pins {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend ::exi_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}

# trunk along the tier gap
set trunk_y [expr {($tier_gap_bottom + $tier_gap_top) / 2.0}]
set centre_x [expr {($column_west + $column_east) / 2.0}]
set trunk_points [list 2.0]
for {set index 1} {$index < $::env(EXI_TRUNK_BUFFERS)} {incr index} {
  lappend trunk_points [expr {$index * $centre_x / ($::env(EXI_TRUNK_BUFFERS) - 1)}]
}
set sinks [$core_clock getITerms]
set net $core_clock
set trunk_cells {}
set index 0
foreach x $trunk_points {
  set net [clock_buffer $trunk_master "clock_trunk_$index" $x $trunk_y $net]
  lappend trunk_cells "clock_trunk_$index"
  incr index
}
set trunk_end $net

# taps for the lanes and the north strip
proc region {x y centre_x trunk_y north_strip_bottom} {
  if {$y >= $north_strip_bottom} {
    return north
  }
  set west [expr {$x < $centre_x}]
  set upper [expr {$y >= $trunk_y}]
  return [dict get {11 lane0 10 lane1 01 lane2 00 lane3} "$upper$west"]
}
set taps {}
set offset 0
foreach name {lane0 lane1 lane2 lane3 north} {
  dict set taps $name [clock_buffer $tap_master "clock_tap_$name" [expr {$centre_x - 4.0 + $offset}] [expr {$trunk_y + 2.0}] $trunk_end]
  set offset [expr {$offset + 2.0}]
}

# clock gates move to the middle of their registers so that each joins its registers' tap, and their
# subtrees are built first so that the tap trees allow for the delay behind each gate
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set x 0
  set y 0
  set count 0
  foreach iterm [$gated getITerms] {
    if {[$iterm getInst] ne $inst} {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  lappend gated_nets [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
}
# sinks to the tap of their region
set moved {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set name [region $x $y $centre_x $trunk_y $north_strip_bottom]
  $iterm disconnect
  $iterm connect [dict get $taps $name]
  dict incr moved $name
}

# trunk stays as placed
foreach name $trunk_cells {
  [$block findInst $name] setDoNotTouch 1
}

detailed_placement
clock_tree_synthesis -clk_nets $gated_nets -buf_list $::env(EXI_CLOCK_BUFFERS)

# tap and reg_clk nets for the stock step
set tree_nets [lmap name [dict keys $taps] {get_nets "clock_tap_$name"}]
lappend tree_nets [get_nets reg_clk]
set gates [llength $gated_nets]

set ::env(CTS_ARGS) [list -clk_nets $tree_nets \
  -root_buf $::env(EXI_CLOCK_ROOT_BUFFER) -buf_list $::env(EXI_CLOCK_BUFFERS) -max_skew $::env(EXI_CLOCK_MAX_SKEW)]

set summary [join [lmap {name count} $moved {format "%s %d" $name $count}] ", "]
utl::info FLW 971 "clock trunk: [llength $trunk_cells] buffers from the west port to x $centre_x um at y $trunk_y um; taps $summary; $gates gated nets; [llength $::exi_macro_clock_pins] SRAM clock pins off the tree"
