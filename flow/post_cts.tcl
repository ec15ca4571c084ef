source [file join [file dirname [info script]] clock_taps.tcl]

# scan order along the tree
# chains stitched by location hung neighbours on different clock leaves, and every such shift path
# needed hold buffers
# only the core_clk flops are reordered, and the last one stays next to the lockup latch
set block [ord::get_db_block]

proc scan_pass_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# cell behind a net, past buffers and inverters
proc scan_source {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![scan_pass_cell $inst]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# tree walk, nearest load first
proc tree_walk {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads [$iterm getInst]
    }
  }
  while {[llength $loads]} {
    lassign $::tree_position x y
    set best 0
    set best_distance ""
    set index 0
    foreach inst $loads {
      lassign [inst_centre $inst] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $loads $best]
    set loads [lreplace $loads $best $best]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDFH|DFF|DLL)} $master_name]} {
      dict set ::tree_rank [$inst getName] [incr ::tree_count]
      set ::tree_position [inst_centre $inst]
    } elseif {[string match ICG* $master_name] || [scan_pass_cell $inst]} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          tree_walk [$output getNet]
        }
      }
    }
  }
}
set ::tree_rank {}
set ::tree_count 0
set ::tree_position [list 0 0]
tree_walk [$block findNet core_clk]

# chains as stitched
set next_cell {}
set first_cells {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    set input [$inst findITerm SI]
  } elseif {[string match scan_lockup_* [$inst getName]]} {
    set input [$inst findITerm D]
  } else {
    continue
  }
  set source [scan_source [$input getNet]]
  if {$source eq ""} {
    lappend first_cells $inst
  } else {
    dict set next_cell [$source getName] $inst
  }
}

proc clock_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}
proc leaf_changes {cells} {
  set changes 0
  foreach previous [lrange $cells 0 end-1] inst [lrange $cells 1 end] {
    incr changes [expr {[clock_leaf $previous] ne [clock_leaf $inst]}]
  }
  return $changes
}

set changes_before 0
set changes_after 0
set old_nets {}
foreach first $first_cells {
  set core {}
  set inst $first
  while {![string match scan_lockup_* [$inst getName]]} {
    lappend core $inst
    set inst [dict get $next_cell [$inst getName]]
  }
  incr changes_before [leaf_changes $core]
  set input_net [[$first findITerm SI] getNet]
  set last [lindex $core end]
  set ordered [lsort -command {apply {{a b} {
    expr {[dict get $::tree_rank [$a getName]] - [dict get $::tree_rank [$b getName]]}
  }}} [lrange $core 0 end-1]]
  lappend ordered $last
  incr changes_after [leaf_changes $ordered]

  set previous $input_net
  foreach inst $ordered {
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $previous} {
      lappend old_nets $old_net
      $scan_input disconnect
      $scan_input connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
}

# buffers left without loads
set removed 0
foreach net $old_nets {
  while {[$net getFirstOutput] ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {![scan_pass_cell $driver]} {
      break
    }
    set input_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}
utl::info FLW 987 "scan order along the tree: [llength $first_cells] chains, clock leaf changes between neighbours $changes_before before, $changes_after after; $removed buffers left without loads removed"

set ::clock_tree_built 1
source $::env(EXI_SDC)
estimate_parasitics -placement

set clock_report [file join $::env(REPORTS_DIR) cts_clocks.txt]
report_clock_latency > $clock_report
report_clock_skew >> $clock_report
report_clock_skew -hold >> $clock_report

# tree before repair, for the hold classes
orfs_write_db [file join $::env(RESULTS_DIR) 4_1_cts_tree.odb]

source [file join [file dirname [info script]] crpr.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max >> $clock_report
report_worst_slack -min >> $clock_report
report_tns >> $clock_report
