# started from tclsh, it runs itself in OpenROAD on the DEF
if {![namespace exists ::ord]} {
  if {$argc != 1} {
    puts "FAIL cell share: usage: cell_share.tcl DEF"
    exit 1
  }
  foreach name {EXI_LEFS EXI_OPENROAD} {
    if {![info exists env($name)] || $env($name) eq ""} {
      puts "FAIL cell share: $name is not set"
      exit 1
    }
  }
  foreach path [concat [list [lindex $argv 0]] $env(EXI_LEFS)] {
    if {![file exists $path]} {
      puts "FAIL cell share: $path is missing"
      exit 1
    }
  }
  set env(EXI_DEF) [file normalize [lindex $argv 0]]
  set status [catch {exec $env(EXI_OPENROAD) -exit -no_init [info script] 2>@1} text]
  set verdicts [regexp -all -line -inline {^(?:PASS|FAIL) .*$} $text]
  puts [join $verdicts "\n"]
  if {$status || ![llength $verdicts]} {
    if {![llength $verdicts]} {
      puts "FAIL cell share: the session ended without a verdict: [join [lrange [split $text "\n"] end-5 end] { / }]"
    }
    exit 1
  }
  exit 0
}

proc fail {message} {
  puts "FAIL cell share: $message"
  exit 1
}

set slvt_limit [expr {[info exists env(EXI_SLVT_MAX_PCT)] ? $env(EXI_SLVT_MAX_PCT) : 28.0}]
set start_pct [expr {[info exists env(EXI_UTILIZATION_PCT)] ? $env(EXI_UTILIZATION_PCT) : 52.0}]
set grid_allowance 0.5

foreach lef $env(EXI_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "$lef does not read: $message"
  }
}
if {[catch {read_def $env(EXI_DEF)} message]} {
  fail "$env(EXI_DEF) does not read: $message"
}
set block [ord::get_db_block]
if {$block == "NULL"} {
  fail "$env(EXI_DEF) holds no design"
}
if {![llength [$block getRows]]} {
  fail "$env(EXI_DEF) has no rows, so no core"
}

proc um2 {box} {
  return [expr {[ord::dbu_to_microns [$box getDX]] * [ord::dbu_to_microns [$box getDY]]}]
}

# cells by kind, with fill and decaps left out of utilization as sign-off leaves them out
set cells 0
set slvt 0
set unplaced 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set class [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [um2 [$inst getBBox]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {$class eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {$class in {CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
if {!$cells} {
  fail "$env(EXI_DEF) has no standard cell"
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set slvt_pct [expr {100.0 * $slvt / $cells}]

set failures 0
set figure [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt $cells $slvt_pct $slvt_limit]
if {$slvt_pct > $slvt_limit} {
  puts "FAIL slvt share: $figure"
  incr failures
} else {
  puts "PASS slvt share: $figure"
}

set figure [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2), starting %.0f%%, %+.1f points since" \
  $utilization $cell_area $tap_area $macro_area $core_area $start_pct [expr {$utilization - $start_pct}]]
if {$utilization < $start_pct - $grid_allowance} {
  puts "FAIL utilization: $figure; the core is larger than the starting utilization gives"
  incr failures
} else {
  puts "PASS utilization: $figure"
}

if {$failures} {
  exit 1
}
