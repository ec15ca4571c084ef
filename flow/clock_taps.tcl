set block [ord::get_db_block]
set lead $::env(EXI_MACRO_CLOCK_LEAD)

proc is_register {inst} {
  return [regexp {^(SDFH|DFF|DLL)} [[$inst getMaster] getName]]
}

proc is_clock_buffer {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# slow-corner rise arrival
proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register clock pins below a net
proc tree_sinks {net gates_name} {
  upvar $gates_name gates
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend sinks $iterm
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    } elseif {[is_clock_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] != "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet] gates]
        }
      }
    }
  }
  return $sinks
}

# branch above a clock pin up to its tap
proc clock_path {iterm} {
  set path {}
  set net [$iterm getNet]
  while {$net != "NULL" && ![string match clock_tap_* [$net getName]] && [$net getName] ne "core_clk"} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
    lappend path [list $net [arrival $input]]
  }
  return $path
}

# launching registers of SRAM clock pins
set pin_inputs {
  clk {addr_in ce_in we_in wd_in}
  rclk {raddr_in ren_in}
  wclk {waddr_in wen_in wdata_in wmask_in}
}
proc launching_registers {net depth} {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [string match TIE* [[$inst getMaster] getName]]} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
      lappend found {*}[launching_registers [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $found
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set items {}
set means {}
set hung 0
foreach entry $::exi_macro_clock_pins {
  lassign $entry inst_name pin_name
  set macro [$block findInst $inst_name]
  set clock_iterm [$macro findITerm $pin_name]
  set registers {}
  foreach iterm [$macro getITerms] {
    set base [regsub {\[.*} [[$iterm getMTerm] getName] ""]
    if {$base in [dict get $pin_inputs $pin_name] && [$iterm getNet] != "NULL"} {
      foreach register [launching_registers [$iterm getNet] 4] {
        dict set registers [$register getName] $register
      }
    }
  }
  if {![dict size $registers]} {
    utl::error FLW 981 "no register drives the inputs of $inst_name/$pin_name"
  }
  set arrivals [lmap register [dict values $registers] {arrival [$register findITerm CLK]}]
  set register_mean [mean $arrivals]
  set target [expr {$register_mean - $lead}]

  # branch of the register nearest the mean
  set nearest ""
  set distance 1e9
  foreach register [dict values $registers] value $arrivals {
    if {abs($value - $register_mean) < $distance} {
      set distance [expr {abs($value - $register_mean)}]
      set nearest $register
    }
  }
  set path [clock_path [$nearest findITerm CLK]]
  set level 0
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_$hung"]
  set net [odb::dbNet_create $block "macro_clock_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $path $level 0]
  [$buffer findITerm Y] connect $net
  set pin_box [$clock_iterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED

  # a second buffer at the macro drives the pin, so the long wire from the tree carries no macro load
  set pin_buffer [odb::dbInst_create $block $buffer_master "macro_clock_pin_$hung"]
  set pin_net [odb::dbNet_create $block "macro_clock_pin_$hung"]
  $pin_net setSigType CLOCK
  [$pin_buffer findITerm A] connect $net
  [$pin_buffer findITerm Y] connect $pin_net
  $clock_iterm connect $pin_net
  $pin_buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $pin_buffer setPlacementStatus PLACED
  $pin_buffer setDoNotTouch 1
  incr hung
  lappend items [list [$buffer findITerm A] [list arrival $clock_iterm] $target $path $level]
  lappend means [list $inst_name $pin_name [dict values $registers]]
}
detailed_placement

# the buffer sits beside the net's driver, so the tree above sees one short load
proc hang {pin net} {
  $pin disconnect
  $pin connect $net
  set driver [[$net getFirstOutput] getInst]
  set box [$driver getBBox]
  [$pin getInst] setLocation [$box xMin] [$box yMin]
}

# each pin keeps the branch level whose lead is nearest its aim and at most 20 ps short of it
set depth [tcl::mathfunc::max {*}[lmap item $items {llength [lindex $item 3]}]]
set trials {}
for {set level 0} {$level < $depth} {incr level} {
  foreach item $items {
    lassign $item pin measure target path
    hang $pin [lindex $path [expr {min($level, [llength $path] - 1)}] 0]
  }
  estimate_parasitics -placement
  lappend trials [lmap item $items {{*}[lindex $item 1]}]
}
set next {}
set index 0
foreach item $items {
  lassign $item pin measure target path
  set best 0
  set best_miss 1e9
  for {set level 0} {$level < [llength $path]} {incr level} {
    set value [lindex $trials $level $index]
    set miss [expr {$value > $target + 20.0 ? 1000.0 + $value - $target : abs($value - $target)}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best $level
    }
  }
  hang $pin [lindex $path $best 0]
  [$pin getInst] setDoNotTouch 1
  lappend next [lreplace $item 4 4 $best]
  incr index
}
set items $next
detailed_placement
estimate_parasitics -placement

# delay buffers for SRAM clocks still early
set macro_delay_cells 0
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach item $items {
    lassign $item pin measure target
    if {$target - [{*}$measure] < 24.0} {
      continue
    }
    set hung_buffer [$pin getInst]
    set hung_net [[$hung_buffer findITerm Y] getNet]
    set name "macro_clock_delay_$macro_delay_cells"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$hung_net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        set load [$iterm getInst]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $load setDoNotTouch 1
      }
    }
    $hung_buffer setDoNotTouch 0
    [$buffer findITerm A] connect $hung_net
    $hung_buffer setDoNotTouch 1
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$hung_buffer getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr macro_delay_cells
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# delay buffers ahead of early taps
proc tap_means {block} {
  set means {}
  foreach net [$block getNets] {
    if {[string match clock_tap_* [$net getName]]} {
      set gates {}
      set sinks [tree_sinks $net gates]
      foreach gate $gates {
        set inner {}
        lappend sinks {*}[tree_sinks [[$gate findITerm GCLK] getNet] inner]
      }
      dict set means [$net getName] [mean [lmap iterm $sinks {arrival $iterm}]]
    }
  }
  return $means
}
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set delay_cells 0
set first_means [tap_means $block]
for {set round 0} {$round < 10} {incr round} {
  set tap_means [tap_means $block]
  set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
  set added 0
  dict for {name tap_mean} $tap_means {
    if {$tap_mean >= $latest - $::env(EXI_TAP_TOLERANCE)} {
      continue
    }
    set tap [$block findInst $name]
    set tap_input [$tap findITerm A]
    set buffer [odb::dbInst_create $block $delay_master "clock_delay_${name}_$round"]
    set net [odb::dbNet_create $block "clock_delay_${name}_$round"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$tap_input getNet]
    [$buffer findITerm Y] connect $net
    $tap_input disconnect
    $tap_input connect $net
    $buffer setLocation {*}[$tap getLocation]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr delay_cells
    incr added
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# in shift both clocks come in phase from the tester and are timed as one, so reg_clk is
# delayed at its root until its registers meet core_clk's mean
proc register_clock_mean {block} {
  set gates {}
  set sinks {}
  foreach iterm [[$block findNet reg_clk] getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst]} {
      set net [[$inst findITerm Y] getNet]
      lappend sinks {*}[tree_sinks $net gates]
    } elseif {[is_register $inst]} {
      lappend sinks $iterm
    }
  }
  return [mean [lmap iterm $sinks {arrival $iterm}]]
}
set core_mean [mean [dict values [tap_means $block]]]
set register_clock_first [register_clock_mean $block]
set register_delay_cells 0
set port_box [[$block findBTerm reg_clk] getBBox]
for {set round 0} {$round < 20} {incr round} {
  set behind [expr {$core_mean - [register_clock_mean $block]}]
  if {$behind < 15.0} {
    break
  }
  set root_net [$block findNet reg_clk]
  for {set index 0} {$index < max(1, int($behind / 40.0))} {incr index} {
    set name "clock_delay_reg_clk_$register_delay_cells"
    set buffer [odb::dbInst_create $block $delay_master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm [$root_net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {[$port_box xMax] + [ord::microns_to_dbu 2.0]}] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    incr register_delay_cells
  }
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match clock_delay_reg_clk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
detailed_placement
estimate_parasitics -placement
set register_clock_line [format "reg_clk registers: mean %.1f ps before, %.1f ps after %d delay buffers at the root; core_clk tap mean %.1f ps" \
  $register_clock_first [register_clock_mean $block] $register_delay_cells $core_mean]

# arrivals and macro leads as built
set lines {}
foreach item $items entry $means {
  lassign $item pin measure target path level
  lassign $entry inst_name pin_name registers
  set register_mean [mean [lmap register $registers {arrival [$register findITerm CLK]}]]
  set macro_arrival [{*}$measure]
  lappend lines [format "%-28s %-5s %4d registers  mean %6.1f  macro %6.1f  lead %6.1f ps  %d levels up" \
    $inst_name $pin_name [llength $registers] $register_mean $macro_arrival [expr {$register_mean - $macro_arrival}] [expr {$level + 1}]]
}
set registers {}
foreach net [$block getNets] {
  if {[string match clock_tap_* [$net getName]]} {
    set gates {}
    lappend registers {*}[tree_sinks $net gates]
    foreach gate $gates {
      set inner {}
      lappend registers {*}[tree_sinks [[$gate findITerm GCLK] getNet] inner]
    }
  }
}
set sorted [lsort -real [lmap iterm $registers {arrival $iterm}]]
set count [llength $sorted]
set spread [format "core_clk registers at the slow corner: %d, arrival min %.1f, 1%% %.1f, median %.1f, 99%% %.1f, max %.1f ps" \
  $count [lindex $sorted 0] [lindex $sorted [expr {$count / 100}]] [lindex $sorted [expr {$count / 2}]] \
  [lindex $sorted [expr {$count * 99 / 100}]] [lindex $sorted end]]

set file [open [file join $::env(REPORTS_DIR) clock_taps.txt] w]
puts $file $spread
puts $file $register_clock_line
puts $file "tap means before delay buffers (ps): $first_means; $delay_cells delay buffers"
puts $file [join $lines "\n"]
close $file
utl::info FLW 983 "clock taps: $delay_cells delay buffers ahead of early taps, $hung SRAM clock pins hung ahead of their registers, $macro_delay_cells delay buffers on SRAM clocks"
utl::info FLW 984 $spread
utl::info FLW 985 $register_clock_line
