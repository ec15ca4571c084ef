set corners {SS TT FF}
# the targets bind at the slow corner, and the others are printed
set judged_corner SS

proc setting {name default} {
  global env
  return [expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : $default}]
}

# session of one corner
if {[namespace exists ::ord]} {
  set corner $env(EXI_CORNER)
  set database $env(EXI_DATABASE)
  if {[file extension $database] eq ".odb"} {
    read_db $database
  } else {
    foreach lef $env(EXI_LEFS) {
      read_lef $lef
    }
    read_def $database
  }
  set vts {LVT RVT SLVT}
  foreach vt $vts {
    foreach pattern [list asap7sc7p5t_INVBUF_${vt}_${corner}_* asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120* \
        asap7sc7p5t_AO_${vt}_${corner}_* asap7sc7p5t_OA_${vt}_${corner}_* asap7sc7p5t_SEQ_${vt}_${corner}_*] {
      foreach lib [glob -directory $env(EXI_LIB_DIR) $pattern] {
        read_liberty $lib
      }
    }
  }
  foreach lib $env(EXI_MACRO_LIBS) {
    read_liberty $lib
  }
  read_sdc $env(EXI_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists env(EXI_SPEF)] && $env(EXI_SPEF) ne ""} {
    read_spef $env(EXI_SPEF)
  } else {
    source $env(EXI_RC_TCL)
    estimate_parasitics -placement
  }

  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macro_masters [[$inst getMaster] getName] 1
    }
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set cell [get_cells -of_objects $pin]
      set arrival [get_property $pin arrival_max_rise]
      if {[dict exists $macro_masters [get_property $cell ref_name]]} {
        puts "macro $clock_name [get_full_name $cell] $arrival"
      } else {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals]} {
      set sum 0.0
      foreach arrival $arrivals {
        set sum [expr {$sum + $arrival}]
      }
      puts [format "clock %s %d %.2f %.2f %.2f" $clock_name [llength $arrivals] \
        [tcl::mathfunc::min {*}$arrivals] [expr {$sum / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
    }
  }
  puts "pairs [worst_clock_skew -setup]"
  puts "time unit [sta::unit_scale time]"
  exit 0
}

# from tclsh, one session a corner
proc fail {message} {
  puts "FAIL clock tree: $message"
  exit 1
}
if {$argc != 1} {
  fail "usage: clock_tree.tcl DATABASE"
}
foreach name {EXI_ROUTER EXI_SDC EXI_LIB_DIR EXI_MACRO_LIBS EXI_RC_TCL} {
  if {[setting $name ""] eq ""} {
    fail "$name is not set"
  }
}
set database [file normalize [lindex $argv 0]]
set inputs [concat [list $database $env(EXI_SDC) $env(EXI_LIB_DIR) $env(EXI_RC_TCL)] $env(EXI_MACRO_LIBS) [setting EXI_SPEF ""]]
if {[file extension $database] ne ".odb"} {
  if {[setting EXI_LEFS ""] eq ""} {
    fail "EXI_LEFS is not set, and a DEF needs them"
  }
  set inputs [concat $inputs $env(EXI_LEFS)]
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "$path is missing"
  }
}

set insertion [setting EXI_INSERTION_PS 390]
set insertion_tolerance [setting EXI_INSERTION_TOLERANCE_PS 60]
set skew_max [setting EXI_SKEW_MAX_PS 60]
set macro_early [setting EXI_MACRO_EARLY_PS 80]
set macro_tolerance [setting EXI_MACRO_TOLERANCE_PS 40]
set env(EXI_DATABASE) $database
if {[setting EXI_SPEF ""] eq ""} {
  puts "note: parasitics estimated from placement, since no SPEF is given"
} else {
  puts "note: parasitics from $env(EXI_SPEF)"
}
set failures {}
set judged {}

foreach corner $corners {
  set env(EXI_CORNER) $corner
  if {[catch {exec $env(EXI_ROUTER) -exit -no_init [info script] 2>@1} text]} {
    fail "the timing session at $corner failed: [join [lrange [split $text "\n"] end-5 end] { / }]"
  }

  # times in ps, whatever unit the session printed
  if {![regexp -line {^time unit (\S+)$} $text -> unit]} {
    fail "no time unit in the $corner session"
  }
  set scale [expr {$unit / 1e-12}]
  set registers {}
  foreach {line clock count earliest mean latest} [regexp -all -line -inline {^clock (\S+) (\d+) (\S+) (\S+) (\S+)$} $text] {
    dict set registers $clock [list $count [expr {$earliest * $scale}] [expr {$mean * $scale}] [expr {$latest * $scale}]]
  }
  if {![dict exists $registers core_clk]} {
    fail "no registers of core_clk in the $corner session"
  }
  if {[regexp -line {^pairs (\S+)$} $text -> pair_skew]} {
    puts [format "%s worst skew of the timing paths, macros included: %.0f ps" $corner [expr {abs($pair_skew) * $scale}]]
  }
  set macros {}
  foreach {line clock name arrival} [regexp -all -line -inline {^macro (\S+) (\S+) (\S+)$} $text] {
    lappend macros $clock $name [expr {$arrival * $scale}]
  }

  dict for {clock figures} $registers {
    lassign $figures count earliest mean latest
    set skew [expr {$latest - $earliest}]
    puts [format "%s %-8s %5d registers: insertion %.0f to %.0f ps, mean %.0f ps, skew %.0f ps" \
      $corner $clock $count $earliest $latest $mean $skew]
    if {$corner eq $judged_corner && $clock eq "core_clk"} {
      set judged [format "skew %.0f ps, mean insertion %.0f ps at %s" $skew $mean $corner]
      if {$skew > $skew_max} {
        lappend failures [format "core_clk register skew %.0f ps over %s ps" $skew $skew_max]
      }
      if {abs($mean - $insertion) > $insertion_tolerance} {
        lappend failures [format "core_clk insertion %.0f ps, not within %s ps of %s" $mean $insertion_tolerance $insertion]
      }
    }
  }
  set macro_count 0
  set earliest_lead ""
  set latest_lead ""
  foreach {clock name arrival} $macros {
    set lead [expr {[lindex [dict get $registers $clock] 2] - $arrival}]
    incr macro_count
    if {$earliest_lead eq "" || $lead < $earliest_lead} {
      set earliest_lead $lead
    }
    if {$latest_lead eq "" || $lead > $latest_lead} {
      set latest_lead $lead
    }
    if {$corner eq $judged_corner && abs($lead - $macro_early) > $macro_tolerance} {
      lappend failures [format "macro %s clock %.0f ps ahead of the registers, not within %s ps of %s" \
        $name $lead $macro_tolerance $macro_early]
    }
  }
  if {$macro_count} {
    puts [format "%s macros   %5d clock pins: %.0f to %.0f ps ahead of the mean register arrival" \
      $corner $macro_count $earliest_lead $latest_lead]
  } else {
    puts "$corner macros: no macro clock pin found"
    if {$corner eq $judged_corner} {
      lappend failures "no macro clock pin found"
    }
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 9] {
    puts "  $failure"
  }
  puts "FAIL clock tree: [llength $failures] targets missed, $judged"
  exit 1
}
puts "PASS clock tree: $judged"
