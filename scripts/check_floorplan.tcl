# started from tclsh, it runs itself in OpenROAD on the DEF
if {![namespace exists ::ord]} {
  set env(EXI_DEF) [file normalize [lindex $argv 0]]
  if {[catch {exec $env(EXI_OPENROAD) -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit 0
}

foreach lef $env(EXI_LEFS) {
  read_lef $lef
}
read_def $env(EXI_DEF)
set block [ord::get_db_block]
set stage $env(EXI_STAGE)

# settings in the flow's read order
set settings {}
foreach config_file $env(EXI_CONFIG) {
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set failures 0
proc verdict {rule problems figure} {
  global failures
  if {[llength $problems]} {
    incr failures
    puts "FAIL $rule: $figure"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if {[llength $problems] > 10} {
      puts "  ... [llength $problems] in all"
    }
  } else {
    puts "pass $rule: $figure"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# boxes in um: macros, cells
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [[$inst getMaster] getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization
set utilization [dict get $settings EXI_UTILIZATION]
set outline_area [expr {([dict get $settings EXI_CELL_AREA] + [dict get $settings EXI_MACRO_AREA]) / $utilization}]
set outline_width [expr {sqrt($outline_area * [dict get $settings EXI_ASPECT])}]
set outline_height [expr {$outline_area / $outline_width}]
set measured [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
set problems {}
if {abs($die_width - $outline_width) > 0.06 || abs($die_height - $outline_height) > 0.28} {
  lappend problems [format "die %.3f x %.3f um, settings give %.3f x %.3f" $die_width $die_height $outline_width $outline_height]
}
if {abs($macro_area - [dict get $settings EXI_MACRO_AREA]) > 1.0} {
  lappend problems [format "macro area %.0f um2, settings give %s" $macro_area [dict get $settings EXI_MACRO_AREA]]
}
if {$measured > $utilization + 0.12} {
  lappend problems [format "utilization %.1f%% leaves no room over the starting %.0f%%" [expr {100 * $measured}] [expr {100 * $utilization}]]
}
verdict utilization $problems [format "die %.3f x %.3f um, cells and macros %.1f%% of the core (start %.0f%%)" \
  $die_width $die_height [expr {100 * $measured}] [expr {100 * $utilization}]]

# macro spacing
set flush 0.3
set row_minimum 14.0
set problems {}
foreach first $macros {
  lassign $first inst x0 y0 x1 y1
  foreach {gap edge} [list $x0 west $y0 south [expr {$die_width - $x1}] east [expr {$die_height - $y1}] north] {
    if {$gap > $flush && $gap < $row_minimum} {
      lappend problems [format "%s is %.2f um from the %s die edge" [$inst getName] $gap $edge]
    }
  }
  foreach second $macros {
    lassign $second other u0 v0 u1 v1
    if {$other eq $inst} {
      continue
    }
    set gap_x [expr {max($u0 - $x1, $x0 - $u1)}]
    set gap_y [expr {max($v0 - $y1, $y0 - $v1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend problems "[$inst getName] overlaps [$other getName]"
    } elseif {$gap_y < 0 && $gap_x > $flush && $gap_x < $row_minimum && $u0 > $x0} {
      lappend problems [format "%s and %s leave a row gap of %.2f um" [$inst getName] [$other getName] $gap_x]
    } elseif {$gap_x < 0 && $gap_y > $flush && $gap_y < $row_minimum && $v0 > $y0} {
      lappend problems [format "%s and %s leave a row gap of %.2f um" [$inst getName] [$other getName] $gap_y]
    }
  }
}
verdict "macro spacing" $problems "[llength $macros] macros flush or at least $row_minimum um apart"

# orientation, pins on the left edge in R0
set problems {}
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  set orientation [$inst getOrient]
  switch -- $orientation {
    R0 - MX {set pin_x $x0; set direction -1}
    MY - R180 {set pin_x $x1; set direction 1}
    default {
      lappend problems "[$inst getName] is turned $orientation, its pins leave the vertical edge"
      continue
    }
  }
  set room [expr {$direction < 0 ? $pin_x : $die_width - $pin_x}]
  foreach other $macros {
    lassign $other other_inst u0 v0 u1 v1
    if {$other_inst eq $inst || $v0 >= $y1 || $v1 <= $y0} {
      continue
    }
    set distance [expr {$direction < 0 ? $pin_x - $u1 : $u0 - $pin_x}]
    if {$distance > -$flush && $distance < $room} {
      set room $distance
    }
  }
  if {$room < $row_minimum} {
    lappend problems [format "%s (%s) has %.2f um in front of its pins" [$inst getName] $orientation $room]
  }
}
verdict "macro pins" $problems "every macro's pin edge faces a channel"

# macro halo
set halo [dict get $settings MACRO_ROWS_HALO_X]
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set cx0 [um [$box xMin]]
  set cy0 [um [$box yMin]]
  set cx1 [um [$box xMax]]
  set cy1 [um [$box yMax]]
  foreach macro $macros {
    lassign $macro macro_inst x0 y0 x1 y1
    if {$cx1 > $x0 - $halo + 0.01 && $cx0 < $x1 + $halo - 0.01 && $cy1 > $y0 - $halo + 0.01 && $cy0 < $y1 + $halo - 0.01} {
      lappend problems "[$inst getName] lies within $halo um of [$macro_inst getName]"
    }
  }
}
verdict halo $problems "no cell within $halo um of a macro"

# tier gap
set tier_gap [dict get $settings EXI_TIER_GAP]
set lower_top 0.0
set upper_bottom $die_height
set upper_top 0.0
foreach macro $macros {
  lassign $macro inst x0 y0 x1 y1
  if {[regexp {u_lane[23]\M} [$inst getName]]} {
    set lower_top [expr {max($lower_top, $y1)}]
  } elseif {[regexp {u_lane[01]\M} [$inst getName]]} {
    set upper_bottom [expr {min($upper_bottom, $y0)}]
    set upper_top [expr {max($upper_top, $y1)}]
  }
}
set problems {}
if {$upper_bottom - $lower_top < $tier_gap} {
  lappend problems [format "tier gap %.2f um" [expr {$upper_bottom - $lower_top}]]
}
verdict "tier gap" $problems [format "%.2f um between the tiers, %.2f um north strip" \
  [expr {$upper_bottom - $lower_top}] [expr {$die_height - $upper_top}]]

# pin sides and layers
set problems {}
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  if {![llength $layers]} {
    lappend problems "$name has no pin"
    continue
  }
  foreach layer $layers {
    if {![regexp {^M[1-7]$} $layer]} {
      lappend problems "$name is on $layer"
    }
  }
  set north [expr {$y > $die_height - 0.5}]
  set west [expr {$x < 0.5}]
  if {[regexp {^(lkreq|lkrsp)_} $name]} {
    set side "north, west half"
    set good [expr {$north && $x < $die_width / 2}]
  } elseif {[regexp {^(cmd|ntf)_} $name]} {
    set side "north, east half"
    set good [expr {$north && $x > $die_width / 2}]
  } else {
    set side "west, north strip or tier gap"
    set good [expr {$west && (($y > $lower_top && $y < $upper_bottom) || $y > $upper_top)}]
  }
  if {!$good} {
    lappend problems [format "%s at (%.2f, %.2f) belongs %s" $name $x $y $side]
  }
  dict incr counts $side
}
verdict pins $problems [join [lmap {side count} $counts {format "%d %s" $count $side}] ", "]

# routing layers
set problems {}
if {[dict get $settings MAX_ROUTING_LAYER] ne "M7"} {
  lappend problems "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL"} {
    continue
  }
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [regexp {^M[89]$} [[$shape getTechLayer] getName]]} {
      lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict "routing layers" $problems "signals on M1 to M7"

# scan chains, traced back from scan_out
proc driver_inst {net} {
  if {$net == "NULL"} {
    return "NULL"
  }
  set driver [$net getFirstOutput]
  return [expr {$driver == "NULL" ? "NULL" : [$driver getInst]}]
}

proc clock_root {net} {
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_inst $net]
    if {$inst == "NULL"} {
      return ""
    }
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

if {$stage eq "placed"} {
  set problems {}
  set lengths {}
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  for {set chain 0} {$chain < 16} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out == "NULL"} {
      lappend problems "no port scan_out\[$chain\]"
      continue
    }
    set net [$out getNet]
    set length 0
    set last ""
    set previous_root ""
    set latch_seen 0
    set reached_input 0
    while {$net != "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_in\[$chain\]"} {
          set reached_input 1
        }
      }
      if {$reached_input} {
        break
      }
      set inst [driver_inst $net]
      if {$inst == "NULL"} {
        break
      }
      set master_name [[$inst getMaster] getName]
      if {[string match SDFH* $master_name]} {
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$last eq ""} {
          set last $inst
          if {$root ne "reg_clk"} {
            lappend problems "chain $chain ends on [$inst getName], clocked by $root"
          }
          set source [driver_inst [[$inst findITerm D] getNet]]
          if {[regexp {_sync\M} [$inst getName]] || ($source != "NULL" && [string match SDFH* [[$source getMaster] getName]]
              && [clock_root [[$source findITerm CLK] getNet]] ne "reg_clk")} {
            lappend problems "chain $chain ends on a synchronizer, [$inst getName]"
          }
        } elseif {$root ne $previous_root && !$latch_seen} {
          lappend problems "chain $chain goes from $root to $previous_root at [$inst getName] without a lockup latch"
        }
        set previous_root $root
        set latch_seen 0
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif {[string match DLL* $master_name]} {
        set latch_seen 1
        set net [[$inst findITerm D] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set net [[$inst findITerm A] getNet]
      } else {
        lappend problems "chain $chain runs into [$inst getName], a $master_name"
        break
      }
    }
    if {!$reached_input} {
      lappend problems "chain $chain does not reach scan_in\[$chain\]"
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest == 0 || ($longest - $shortest) > 0.05 * $longest} {
    lappend problems "lengths $shortest to $longest differ by more than 5%"
  }
  set chained [tcl::mathop::+ {*}$lengths]
  if {$chained != $scan_flops} {
    lappend problems "$chained of $scan_flops scan flops are in chains"
  }
  verdict "scan chains" $problems "16 chains of $shortest to $longest flops, $chained of $scan_flops scan flops"
} else {
  puts "note scan chains: not stitched before placement, not checked at the $stage stage"
}

if {$failures} {
  puts "floorplan check: $failures rules failed"
  exit 1
}
puts "floorplan check: all rules pass"
