check_placement -verbose

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# constraints that matched nothing, from the first read
# STA-1140 is expected, since the macros' single view is read once for each corner
set log [open [file join $::env(LOG_DIR) 1_synth.log]]
set unmatched [lsearch -all -inline -regexp [split [read $log] "\n"] {WARNING STA-}]
set unmatched [lsearch -all -inline -not -regexp $unmatched {STA-1140\].*/fake(ram|regfile)\w*\.lib: a library named}]
close $log
if {[llength $unmatched]} {
  utl::error FLW 961 "constraints that match nothing:\n[join $unmatched "\n"]"
}

# unconstrained endpoints and unclocked registers
set report [file join $::env(REPORTS_DIR) 3_check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock > $report
if {[file size $report]} {
  set file [open $report]
  set gaps [read $file]
  close $file
  utl::error FLW 962 "constraint gaps after placement:\n$gaps"
}
