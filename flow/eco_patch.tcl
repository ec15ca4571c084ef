source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(EXI_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] crpr.tcl]
set ::clock_tree_built 1
source $::env(EXI_FLOW_SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(EXI_ECO_PREFIX)
source $::env(EXI_ECO_CONES)

proc eco_error {message} {
  utl::error FLW 960 "eco: $message"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill {inst} {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# the start, cell by cell; fill is taken out now and put back in its old places at the end
set before {}
set fill {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# cone ends: registers and macros by name; a port through its buffer's output, never the port net
set net_map {}
foreach end $eco_boundary {
  lassign $end kind synth_net name pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm == "NULL"} {
      eco_error "no port $name"
    }
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      lappend loads $iterm
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      eco_error "port $name has no single buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    dict set net_map $synth_net [[$buffer findITerm Y] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      eco_error "no cell $name for the cone end $synth_net"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
      eco_error "no net on $name/$pin"
    }
    dict set net_map $synth_net [$iterm getNet]
  }
}
foreach {synth_net name} $eco_nets {
  if {[$block findNet $name] != "NULL"} {
    eco_error "net $name exists already"
  }
  dict set net_map $synth_net [odb::dbNet_create $block $name]
}

# the patch's cells; new flops are the scan twins of what synthesis chose
set scan_enable [$block findNet scan_en]
set new_cells {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name is_register pins
  if {$is_register} {
    if {![regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $master_name -> strength library]} {
      eco_error "new register $name is a $master_name"
    }
    set master_name SDFHx${strength}_$library
    # the database keeps the brackets of the start's register names escaped, and the DEF writer
    # copies a name as it stands
    set name [string map {[ \\[ ] \\]} $name]
  }
  set master [$db findMaster $master_name]
  if {$master == "NULL"} {
    eco_error "no master $master_name"
  }
  if {[$block findInst $name] != "NULL"} {
    eco_error "cell $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin synth_net} $pins {
    set iterm [$inst findITerm $pin]
    set net [dict get $net_map $synth_net]
    # no new cell reads a port net: a port reaches the patch only through its buffer
    if {[$iterm isInputSignal] && [llength [$net getBTerms]]} {
      eco_error "$name/$pin is on the port net [$net getName]"
    }
    $iterm connect $net
  }
  lappend new_cells $inst
  if {$is_register} {
    lappend new_flops $inst
  }
}

# changed registers take their new cones; the old cones are swept where nothing else reads them
set dropped {}
foreach entry $eco_reconnect {
  lassign $entry name pin synth_net
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    eco_error "no register $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [dict get $net_map $synth_net]
  if {$old != "NULL"} {
    lappend dropped [$old getName]
  }
}
set removed {}
set lost_pins $dropped
while {[llength $dropped]} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net == "NULL"} {
    continue
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  set loads [expr {[llength [$net getITerms]] - ($driver == "NULL" ? 0 : 1)}]
  if {$loads > 0} {
    continue
  }
  if {$driver == "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DLL|ICG|fake|TAP)} $master_name]} {
    continue
  }
  set read_elsewhere 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [$iterm getNet] != $net} {
      set read_elsewhere 1
    }
  }
  if {$read_elsewhere} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$inst getName] $master_name]
  lappend lost_pins {*}$inputs
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend dropped {*}$inputs
}
set removed_file [open $::env(EXI_ECO_REMOVED) w]
foreach entry [lsort -index 0 $removed] {
  puts $removed_file [join $entry " "]
}
close $removed_file

# first places: the mean of the placed pins around each new cell, then of its new neighbours
set position {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst == $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $before $other_name]} {
          lassign [center $other_inst] x y
        } elseif {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list \
        [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
# the new cells take at most a share of each bin's free area, the nearest bin with room first, so that
# the patch does not pile its pins into the few gcells around its mean place
set bin [expr {int($::env(EXI_ECO_BIN_UM) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set used {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
    dict incr used $key [expr {[$box dx] * [$box dy]}]
  }
}
set share $::env(EXI_ECO_BIN_SHARE)
proc room {key} {
  global used bin share core
  lassign $key bx by
  if {$bx < [$core xMin] / $bin || $by < [$core yMin] / $bin || ($bx + 1) * $bin > [$core xMax] || ($by + 1) * $bin > [$core yMax]} {
    return 0
  }
  set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
  return [expr {$share * ($bin * $bin - $taken)}]
}
set added_area {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
  if {![dict exists $position [$inst getName]]} {
    eco_error "no place for [$inst getName]: none of its nets reaches a placed cell"
  }
  lassign [dict get $position [$inst getName]] x y
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set home_x [expr {$x / $bin}]
  set home_y [expr {$y / $bin}]
  set found ""
  for {set ring 0} {$ring < 40 && $found eq ""} {incr ring} {
    set best ""
    for {set dx -$ring} {$dx <= $ring} {incr dx} {
      for {set dy -$ring} {$dy <= $ring} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set key [list [expr {$home_x + $dx}] [expr {$home_y + $dy}]]
        set taken [expr {[dict exists $added_area $key] ? [dict get $added_area $key] : 0}]
        if {$taken + $area <= [room $key]} {
          set distance [expr {abs($dx) + abs($dy)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $key
            set best_distance $distance
          }
        }
      }
    }
    set found $best
  }
  if {$found eq ""} {
    eco_error "no bin with room near [$inst getName]"
  }
  dict incr added_area $found $area
  lassign $found bx by
  if {$bx != $home_x || $by != $home_y} {
    set x [expr {$bx * $bin + $bin / 2}]
    set y [expr {$by * $bin + $bin / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
utl::info FLW 966 "eco: new cells spread over [dict size $added_area] bins of $::env(EXI_ECO_BIN_UM) um"

# the north strip starts above the highest macro that is not a queue macro
set strip_bottom 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne $::env(EXI_ECO_QUEUE_MACRO)} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}

# clock and scan enable: from the nearest register whose clock leaf is an ungated core_clk net
# that clocks registers only (no clock gate, macro or reg_clk leaf)
proc ungated_core_leaf {net} {
  set driver [$net getFirstOutput]
  foreach iterm [$net getITerms] {
    if {$iterm != $driver && ![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  set current $net
  while {$current != "NULL"} {
    foreach bterm [$current getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [$current getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set current [[$inst findITerm A] getNet]
  }
  return 0
}
set leaf_ok {}
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $before [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $leaf_ok $key]} {
    dict set leaf_ok $key [ungated_core_leaf $clock_net]
  }
  if {[dict get $leaf_ok $key]} {
    lappend candidates [list $inst {*}[center $inst]]
  }
}
foreach flop $new_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach candidate $candidates {
    lassign $candidate inst cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no ungated core_clk leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]
  utl::info FLW 961 "eco: [$flop getName] clocked from [[[$best findITerm CLK] getNet] getName] as [$best getName]"
}

# scan: new flops join only the chains whose lockup latch lies in the north strip, ahead of the
# latch, the fewest added first and then the nearest
set chains {}
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]] && [[$inst getBBox] yMin] >= $strip_bottom} {
    dict set chains [$inst getName] {}
  }
}
if {![dict size $chains]} {
  eco_error "no lockup latch in the north strip (above [expr {$strip_bottom / 1000.0}] um)"
}
foreach flop [lsort -command {apply {{a b} {expr {[lindex [center $a] 0] - [lindex [center $b] 0]}}}} $new_flops] {
  lassign [center $flop] x y
  set best ""
  foreach latch [dict keys $chains] {
    set count [llength [dict get $chains $latch]]
    lassign [center [$block findInst $latch]] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best eq "" || $count < $best_count || ($count == $best_count && $distance < $best_distance)} {
      set best $latch
      set best_count $count
      set best_distance $distance
    }
  }
  dict lappend chains $best $flop
}
set scan_count 0
dict for {latch flops} $chains {
  set latch_inst [$block findInst $latch]
  set data [$latch_inst findITerm D]
  set net [$data getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net == "NULL"} {
      eco_error "[$flop getName] has no output net"
    }
    incr scan_count
  }
  if {[llength $flops]} {
    $data disconnect
    $data connect $net
    utl::info FLW 962 "eco: [llength $flops] flops join the chain of $latch"
  }
}
global_connect

# the chain list of the scan shift check, with the new flops counted in
set channel [open $::env(EXI_ECO_CHAIN_LIST)]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths {}
foreach line $lines {
  if {[regexp {^chain\s+(\d+)\s+(\d+) flops  \((\d+) core(.*)$} $line -> chain length core rest]} {
    set extra 0
    if {[dict exists $chains scan_lockup_$chain]} {
      set extra [llength [dict get $chains scan_lockup_$chain]]
    }
    lappend lengths [expr {$length + $extra}]
    puts $out [format "chain %2d  %5d flops  (%d core%s" $chain [expr {$length + $extra}] [expr {$core + $extra}] $rest]
  } elseif {[regexp {^lengths } $line]} {
    puts $out [format "lengths %d to %d flops after the ECO, %d flops added" \
      [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength $new_flops]]
  } else {
    eco_error "unread line in the chain list: $line"
  }
}
close $out
if {[llength $lengths] != 16} {
  eco_error "the chain list gives [llength $lengths] chains"
}

# repair touches only the patch: every start cell and every net without a new cell is dont_touch
set new_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set new_nets [[$iterm getNet] getName] 1
    }
  }
}
set frozen {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend frozen $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend frozen $net
  }
}

foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && ![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach object $frozen {
  $object setDoNotTouch 0
}

# no start cell moves
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      utl::warn FLW 963 "eco: $name moved"
    }
  }
}
if {$moved} {
  eco_error "$moved start cells moved"
}

# only nets whose pins changed are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach entry $eco_reconnect {
  lassign $entry name pin synth_net
  set net [[[$block findInst $name] findITerm $pin] getNet]
  dict set touched [$net getName] $net
}
dict for {latch flops} $chains {
  set net [[[$block findInst $latch] findITerm D] getNet]
  dict set touched [$net getName] $net
}
foreach name $lost_pins {
  set net [$block findNet $name]
  if {$net != "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before] + [llength $removed]}]
utl::info FLW 964 "eco: [llength $new_cells] patch cells ([llength $new_flops] flops, $scan_count on scan chains), $added cells added in all, [llength $removed] removed, [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1

# fill goes back in its old places where nothing new stands, and the gaps take new fill
set occupied {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set restored 0
set displaced {}
foreach entry $fill {
  lassign $entry name master_name x y orient
  set master [$db findMaster $master_name]
  set width [$master getWidth]
  set clash 0
  if {[dict exists $occupied $y]} {
    foreach span [dict get $occupied $y] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set clash 1
        break
      }
    }
  }
  if {$clash} {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
set displaced_file [open $::env(EXI_ECO_REMOVED_FILL) w]
puts $displaced_file [join [lsort $displaced] "\n"]
close $displaced_file
filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
global_connect
check_placement
utl::info FLW 965 "eco: $restored fill cells back in place, [llength $displaced] displaced"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(EXI_ECO_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
