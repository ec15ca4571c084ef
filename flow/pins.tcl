source [file join [file dirname [info script]] geometry.tcl]

# bus ports from bit 0, so that the abutting blocks' bit order can be matched
proc bus_ports {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^$name\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
      lappend bits [list $bit [$bterm getName]]
    } elseif {[$bterm getName] eq $name} {
      return [list $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 921 "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# even spread over an edge span, on track
proc place_span {names edge layer from to} {
  set ports [concat {*}[lmap name $names {bus_ports $name}]]
  set step [expr {($to - $from) / [llength $ports]}]
  set pitch 0.048
  set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set position [expr {$from + $step / 2.0}]
  foreach port $ports {
    set track [expr {0.012 + round(($position - 0.012) / $pitch) * $pitch}]
    if {$edge eq "north"} {
      place_pin -pin_name $port -layer $layer -location [list $track $top] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list 0 $track] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
  return [llength $ports]
}

# north edge, lookup and command halves
set middle [expr {$core_width / 2.0}]
set lookup [place_span {lkreq_valid lkreq_ready lkreq_data lkrsp_valid lkrsp_ready lkrsp_data} \
  north M5 4.0 [expr {$middle - 4.0}]]
set command [place_span {cmd_valid cmd_ready cmd_data ntf_valid ntf_ready ntf_data} \
  north M5 [expr {$middle + 4.0}] [expr {$core_width - 4.0}]]

# west edge, tier gap
set gap [place_span {scan_in scan_mode scan_en core_rst_n core_clk bist_mode bist_done bist_fail} \
  west M4 [expr {$tier_gap_bottom + 1.0}] [expr {$tier_gap_top - 1.0}]]

# west edge, north strip
set strip [place_span {scan_out reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr reg_wdata reg_rdata} \
  west M4 [expr {$north_strip_bottom + 1.0}] [expr {$core_height - 1.0}]]

set placed [expr {$lookup + $command + $gap + $strip}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  utl::error FLW 922 "$placed of $ports ports placed; every port needs a side"
}
utl::info FLW 923 "pins: $lookup lookup and $command command on the north edge, $gap in the tier gap and $strip in the north strip on the west edge"
