# started from tclsh, it runs itself in the router on each database
if {![namespace exists ::ord]} {
  if {$argc != 2} {
    puts "FAIL hold buffers: usage: hold_classes.tcl FLOW_ODB FINAL_ODB"
    exit 1
  }
  if {![info exists env(EXI_ROUTER)] || $env(EXI_ROUTER) eq ""} {
    puts "FAIL hold buffers: EXI_ROUTER is not set"
    exit 1
  }
  # budgets of the specification's section Clock tree targets
  set budgets [list flow [expr {[info exists env(EXI_FLOW_HOLD_BUDGET)] ? $env(EXI_FLOW_HOLD_BUDGET) : 2000}] \
    eco [expr {[info exists env(EXI_ECO_HOLD_BUDGET)] ? $env(EXI_ECO_HOLD_BUDGET) : 500}]]
  set tables {}
  foreach stage {flow final} path $argv {
    if {![file exists $path]} {
      puts "FAIL hold buffers: $path is missing"
      exit 1
    }
    set env(EXI_ODB) [file normalize $path]
    set status [catch {exec $env(EXI_ROUTER) -exit -no_init [info script] 2>@1} text]
    set counts {}
    foreach {line class count} [regexp -all -line -inline {^class (.+) (\d+)$} $text] {
      dict set counts $class $count
    }
    if {$status || ![dict exists $counts total]} {
      puts "FAIL hold buffers: no count from $path: [join [lrange [split $text "\n"] end-3 end] { / }]"
      exit 1
    }
    dict set tables $stage $counts
  }
  set flow [dict get $tables flow]
  set final [dict get $tables final]
  puts [format "%-28s %6s %6s %6s" class flow eco total]
  foreach class [lsort [dict keys [dict merge $flow $final]]] {
    set before [expr {[dict exists $flow $class] ? [dict get $flow $class] : 0}]
    set after [expr {[dict exists $final $class] ? [dict get $final $class] : 0}]
    puts [format "%-28s %6d %6d %6d" $class $before [expr {$after - $before}] $after]
  }
  set failed 0
  set flow_count [dict get $flow total]
  set eco_count [expr {[dict get $final total] - $flow_count}]
  foreach {stage count} [list flow $flow_count eco $eco_count] {
    set budget [dict get $budgets $stage]
    if {$stage eq "flow" && $count == 0} {
      puts "FAIL hold buffers: the flow's database has no hold buffer, so it is not a routed design"
      set failed 1
    } elseif {$count < 0} {
      puts "FAIL hold buffers: the final design has $count fewer than the flow's"
      set failed 1
    } elseif {$count > $budget} {
      puts "FAIL hold buffers from the $stage: $count, over $budget"
      set failed 1
    } else {
      puts "PASS hold buffers from the $stage: $count, at most $budget"
    }
  }
  exit $failed
}

read_db $::env(EXI_ODB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# load pins past buffers
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] != "NULL"} {
      lappend found {*}[loads [output_net $inst]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# driving pin or port past buffers
proc origin {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst] || [input_net $inst] == "NULL"} {
      return [list pin [$inst getName]]
    }
    set net [input_net $inst]
  }
  utl::error FLW 991 "no driver found for [$net getName]"
}

set counts {}
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  set sinks [loads [output_net $inst]]
  lassign [origin [input_net $inst]] kind name
  set pins [lmap iterm $sinks {[$iterm getMTerm] getName}]
  set masters [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}]
  # classes in the order of the run record Hold endpoints by class
  if {"SI" in $pins} {
    set class "scan input"
  } elseif {[llength [lsearch -all -regexp $masters {^fake}]]} {
    set class "SRAM input"
  } elseif {$kind eq "port"} {
    set class "input port [regsub {\[.*} $name {}]"
  } else {
    # functional takes the register-port crossings too, since the database does not say which clock a register takes
    set class functional
  }
  dict incr counts $class
}
foreach class [dict keys $counts] {
  puts "class $class [dict get $counts $class]"
}
puts "class total $total"
