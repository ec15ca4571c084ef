# Four-state run from all-X: both resets at their minimum lengths, then traffic; no control
# output may be unknown once the resets have acted.
# usage: tclsh xcheck.tcl rtl|NETLIST OUT_DIR, with EXI_SIMULATE (the simulator's four-state
# command), EXI_SIMULATE_GATES (the same for a gate netlist) and EXI_CELL_MODEL_DIR (the
# platform's stdcell models) in the environment. The RTL's files come from design.json, under
# EXI_SOURCE_ROOT if it is set (a patched copy), else under the project's root.

set check_name "four-state"
source [file join [file dirname [info script]] simulation.tcl]
package require json

if {$argc != 2} {
  fail "usage: xcheck.tcl rtl|NETLIST OUT_DIR"
}
lassign $argv design out_dir
require_env EXI_SIMULATE EXI_SIMULATE_GATES EXI_CELL_MODEL_DIR

if {$design eq "rtl"} {
  set sources [expr {[info exists env(EXI_SOURCE_ROOT)] && $env(EXI_SOURCE_ROOT) ne "" ? $env(EXI_SOURCE_ROOT) : $root}]
  require_files [file join $sources design.json]
  set channel [open [file join $sources design.json]]
  if {[catch {json::json2dict [read $channel]} description]} {
    fail "design.json does not parse: $description"
  }
  close $channel
  set files {}
  foreach file [glob -directory $env(EXI_CELL_MODEL_DIR) asap7sc7p5t_*.v] {
    lappend files $file
  }
  foreach file [dict get $description files] {
    require_files [file join $sources $file]
    lappend files [file normalize [file join $sources $file]]
  }
  set command $env(EXI_SIMULATE)
  set name xcheck_rtl
} else {
  require_files $design
  set cells [cell_model_list $design $env(EXI_CELL_MODEL_DIR) [file join $out_dir cells]]
  set files [list "-f $cells" [file normalize $design]]
  set command $env(EXI_SIMULATE_GATES)
  set name xcheck_netlist
}

lassign [simulate $command exi_xcheck_tb $files $out_dir $name {}] status text log
foreach line [split $text "\n"] {
  if {[string match "*: unknown control output*" $line] || [string match "*no complete handshake*" $line]} {
    puts $line
  }
}
set figure [verdict $status $text $log XCHECK]
puts "PASS $check_name ([expr {$design eq "rtl" ? "RTL" : [file tail $design]}]): $figure"
