set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

# the flow skips its first placement when the floorplan fixes the pins, so placement runs here
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  global_placement -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

# clock port behind a net
proc clock_root {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# driver past buffers and inverters
proc source_inst {net} {
  while {$net != "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by clock domain
set roots {}
set core_flops {}
set register_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $roots $net_name]} {
    dict set roots $net_name [clock_root $clock_net]
  }
  switch -- [dict get $roots $net_name] {
    core_clk {lappend core_flops [list $inst {*}[center $inst]]}
    reg_clk {lappend register_flops $inst}
    default {utl::error FLW 941 "scan flop [$inst getName] is clocked by neither core_clk nor reg_clk"}
  }
}

# synchronizer stages (exi_sync instances, or flops fed from the core domain) never end a chain
set chain_ends {}
set other_register_flops {}
foreach inst $register_flops {
  set source [source_inst [[$inst findITerm D] getNet]]
  set synchronizer [regexp {_sync\M} [$inst getName]]
  if {$source != "NULL" && [string match SDFH* [[$source getMaster] getName]]} {
    set synchronizer [expr {$synchronizer || [clock_root [[$source findITerm CLK] getNet]] ne "reg_clk"}]
  }
  if {!$synchronizer && [llength $chain_ends] < $chain_count} {
    lappend chain_ends $inst
  } else {
    lappend other_register_flops $inst
  }
}
if {[llength $chain_ends] < $chain_count} {
  utl::error FLW 942 "only [llength $chain_ends] register-domain flops can end a chain, $chain_count needed"
}

# chain lengths and reg_clk tails
set total [expr {[llength $core_flops] + [llength $register_flops]}]
set tails {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set tails $chain {}
}
set chain 0
foreach inst $other_register_flops {
  dict lappend tails $chain $inst
  set chain [expr {($chain + 1) % $chain_count}]
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict lappend tails $chain [lindex $chain_ends $chain]
}
set core_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  lappend core_lengths [expr {$length - [llength [dict get $tails $chain]]}]
}

# core flops in four columns of four groups, each a serpentine of 5 um bands
set band [ord::microns_to_dbu 5.0]
set by_x [lsort -integer -index 1 $core_flops]
set groups {}
set start 0
for {set column 0} {$column < 4} {incr column} {
  set lengths [lrange $core_lengths [expr {4 * $column}] [expr {4 * $column + 3}]]
  set column_size [tcl::mathop::+ {*}$lengths]
  set column_flops [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_size - 1}]]]
  incr start $column_size
  set offset 0
  foreach length $lengths {
    set ordered {}
    foreach flop [lrange $column_flops $offset [expr {$offset + $length - 1}]] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
    }
    lappend groups [lmap flop [lsort -integer -index 2 [lsort -integer -index 1 $ordered]] {lindex $flop 0}]
    incr offset $length
  }
}

# library suffix
regexp {_(ASAP7_75t_\w+)$} [[[lindex $core_flops 0 0] getMaster] getName] -> library
set latch_master [$db findMaster DLLx1_$library]
set buffer_master [$db findMaster BUFx2_$library]
set tree_master [$db findMaster BUFx4_$library]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# tie-off of a port and its tie cell
proc remove_tie_driver {inst} {
  set input_nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend input_nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $input_nets {
    if {[llength [$net getITerms]] == 1} {
      set tie [[lindex [$net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
}

# stitch: scan_in, core flops, lockup latch, reg_clk tail, buffer, scan_out
set report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set core_part [lindex $groups $chain]
  set tail [dict get $tails $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_port getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous
  }
  foreach inst $core_part {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  set last_core [lindex $core_part end]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  [$latch findITerm CLK] connect [[$last_core findITerm CLK] getNet]
  [$latch findITerm D] connect $previous
  set previous [output_net $latch Q]
  $latch setLocation {*}[center $last_core]
  $latch setPlacementStatus PLACED

  foreach inst $tail {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # scan_out, tied off in the RTL
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      remove_tie_driver [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[center [lindex $tail end]]
  $buffer setPlacementStatus PLACED

  lappend report [format "chain %2d  %5d flops  (%d core, lockup latch, %d reg_clk)  ends on %s" \
    $chain [expr {[llength $core_part] + [llength $tail]}] [llength $core_part] [llength $tail] [[lindex $tail end] getName]]
}

# scan_en tree, a leaf buffer per 32 enables
set scan_enable [$block findNet scan_en]
set gate_enables {}
foreach iterm [$scan_enable getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_enables $iterm
  }
}
set leaf_groups {}
foreach group [concat $groups [dict values $tails]] {
  lappend leaf_groups [lmap inst $group {$inst findITerm SE}]
}
lappend leaf_groups $gate_enables

proc drive_group {iterms master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $net
  set x 0
  set y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
    lassign [center [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set tree_buffers 0
set trunk_inputs {}
foreach enables $leaf_groups {
  if {![llength $enables]} {
    continue
  }
  set leaf_inputs {}
  for {set first 0} {$first < [llength $enables]} {incr first 32} {
    lappend leaf_inputs [drive_group [lrange $enables $first [expr {$first + 31}]] $tree_master "scan_en_leaf_$tree_buffers"]
    incr tree_buffers
  }
  lappend trunk_inputs [drive_group $leaf_inputs $tree_master "scan_en_branch_$tree_buffers"]
  incr tree_buffers
}
foreach iterm $trunk_inputs {
  $iterm connect $scan_enable
}

# the tree is kept, or the flow's buffer removal before placement undoes it
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

global_connect

set lengths [lmap line $report {lindex $line 2}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set chain_file [open [file join $::env(REPORTS_DIR) scan_chains.txt] w]
puts $chain_file [join $report "\n"]
puts $chain_file "lengths $shortest to $longest flops, [llength $core_flops] core_clk and [llength $register_flops] reg_clk flops, $tree_buffers scan_en buffers"
close $chain_file
utl::info FLW 943 "scan: $chain_count chains of $shortest to $longest flops, $tree_buffers scan_en tree buffers"
