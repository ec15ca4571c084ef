set check_name "scan shift"
source [file join [file dirname [info script]] simulation.tcl]

if {$argc != 3} {
  fail "usage: scan_shift.tcl NETLIST CHAIN_LIST OUT_DIR"
}
lassign $argv netlist chain_list out_dir
require_env EXI_SIMULATE_GATES EXI_CELL_MODEL_DIR
require_files $netlist $chain_list

# chain list: one line a chain, "chain N  LENGTH flops ..."
set lengths {}
set channel [open $chain_list]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain\s+(\d+)\s+(\d+)\s+flops} $line -> chain length]} {
    dict set lengths $chain $length
  }
}
close $channel
for {set chain 0} {$chain < 16} {incr chain} {
  if {![dict exists $lengths $chain]} {
    fail "$chain_list gives no length for chain $chain"
  }
}

# shift
set cells [cell_model_list $netlist $env(EXI_CELL_MODEL_DIR) [file join $out_dir cells]]
set plusargs [lmap chain [dict keys $lengths] {format "+length%d=%d" $chain [dict get $lengths $chain]}]
lassign [simulate $env(EXI_SIMULATE_GATES) exi_scan_tb [list "-f $cells" [file normalize $netlist]] \
  $out_dir scan_shift $plusargs] status text log
foreach line [split $text "\n"] {
  if {[regexp {^chain\s+\d+:} $line]} {
    puts $line
  }
}
set figure [verdict $status $text $log SCAN]
if {[llength [regexp -all -line -inline {^chain\s+\d+: \d+ flops} $text]] != 16} {
  fail "the log has no line for every chain, log in $log"
}
puts "PASS $check_name: $figure"
