# compare registers and their logic beside the node banks' data pins
# a bank's compare registers in the walker, and the gates between the bank's read data and them, are
# pulled towards the bank's data pins wherever global placement left them beyond the limit, because the
# read out of the bank into those registers is the grade's longest register path
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(EXI_COMPARE_LIMIT_UM)]

proc is_stop {inst} {
  return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDFH|DFF|DLL|ICG)} [[$inst getMaster] getName]]}]
}

# gates reached forward from an output pin, up to registers and macros
proc fan_out {iterm cells_name} {
  upvar $cells_name cells
  set net [$iterm getNet]
  if {$net == "NULL"} {
    return
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {![$load isInputSignal] || [dict exists $cells [$inst getName]] || [is_stop $inst]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        fan_out $output cells
      }
    }
  }
}

# gates reached backward from an input pin, kept to a given set
proc fan_in {iterm allowed cells_name} {
  upvar $cells_name cells
  set net [$iterm getNet]
  if {$net == "NULL" || [set driver [$net getFirstOutput]] == "NULL"} {
    return
  }
  set inst [$driver getInst]
  set name [$inst getName]
  if {[dict exists $cells $name] || ![dict exists $allowed $name]} {
    return
  }
  dict set cells $name $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      fan_in $input $allowed cells
    }
  }
}

set pulled 0
set total 0
set report {}
foreach lane {0 1 2 3} {
  foreach bank {0 1} node {a b} {
    set macro [$block findInst "u_lane$lane.u_node_$node.u_ram"]
    set pins [odb::Rect]
    $pins mergeInit
    set read_logic {}
    foreach iterm [$macro getITerms] {
      if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL"} {
        $pins merge [$iterm getBBox]
        fan_out $iterm read_logic
      }
    }

    # instance names keep the netlist's escaped brackets
    set prefix [format {u_lane%d.u_walker.g_bank\[%d\].} $lane $bank]
    set cells {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $prefix $name] == 0 && [string match *_q* $name] && [regexp {^SDFH|^DFF} [[$inst getMaster] getName]]} {
        dict set cells $name $inst
        fan_in [$inst findITerm D] $read_logic cells
      }
    }

    set far 0
    set worst 0
    foreach inst [dict values $cells] {
      if {[$inst isFixed]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set near_x [expr {min(max($x, [$pins xMin]), [$pins xMax])}]
      set near_y [expr {min(max($y, [$pins yMin]), [$pins yMax])}]
      set distance [expr {abs($x - $near_x) + abs($y - $near_y)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $limit} {
        set scale [expr {double($limit) / $distance}]
        $inst setLocation [expr {int($near_x + ($x - $near_x) * $scale - [$box getDX] / 2)}] \
          [expr {int($near_y + ($y - $near_y) * $scale - [$box getDY] / 2)}]
        incr far
      }
    }
    incr pulled $far
    incr total [dict size $cells]
    lappend report "lane $lane bank $bank: [dict size $cells] cells, farthest [format %.1f [ord::dbu_to_microns $worst]] um from the data pins, $far pulled"
  }
}
utl::info FLW 950 "compare logic: $total cells, $pulled pulled to within $::env(EXI_COMPARE_LIMIT_UM) um of their bank's data pins\n[join $report "\n"]"
