# Bad input of the scan shift check: a copy of the netlist in which the first scan flop's scan
# enable is tied low, so that its chain loads functional data while the others shift.
# usage: tclsh scan_enable_stuck.tcl NETLIST OUT

lassign $argv netlist out
set input [open $netlist]
set output [open $out w]
set state search
while {[gets $input line] >= 0} {
  if {$state eq "search" && [regexp {^\s*SDFH\w+\s+(\S+)} $line -> instance]} {
    set state cell
  }
  if {$state eq "cell" && [regsub {\.SE\([^)]*\)} $line {.SE(1'b0)} line]} {
    puts "scan enable of $instance tied low"
    set state done
  }
  puts $output $line
}
close $input
close $output
if {$state ne "done"} {
  puts "no scan flop found in $netlist"
  exit 1
}
