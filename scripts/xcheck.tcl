set check_name "four-state"
source [file join [file dirname [info script]] simulation.tcl]
package require json

if {$argc != 2} {
  fail "usage: xcheck.tcl rtl|NETLIST OUT_DIR"
}
lassign $argv design out_dir
require_env EXI_SIMULATE EXI_SIMULATE_GATES EXI_CELL_MODEL_DIR

if {$design eq "rtl"} {
  # a patched copy sets EXI_SOURCE_ROOT
  set sources [expr {[info exists env(EXI_SOURCE_ROOT)] && $env(EXI_SOURCE_ROOT) ne "" ? $env(EXI_SOURCE_ROOT) : $root}]
  set description_file [file join $sources design.json]
  # a copy's design.json names its files from the project's root
  if {[info exists env(EXI_DESIGN)] && $env(EXI_DESIGN) ne ""} {
    set sources $root
    set description_file [file join $root $env(EXI_DESIGN)]
  }
  require_files $description_file
  set channel [open $description_file]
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
