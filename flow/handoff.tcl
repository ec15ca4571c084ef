set view $::env(EXI_VIEW)

# M9 straps of a net in um
proc m9_straps {net_name} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
    }
  }
  return [lsort -real -index 0 [lsort -unique $straps]]
}

if {$view eq "lef"} {
  read_db $::env(EXI_ODB)
  set abstract $::env(EXI_OUT).abstract
  write_abstract_lef -bloat_occupied_layers $abstract
  set file [open $abstract]
  set text [read $file]
  close $file

  # the grid's own supply pins are M8 strap ends at the die edge, where nothing can join them, so
  # the M9 straps under the bumps become the pins and M9 leaves the obstruction
  foreach {net use} {VDD POWER VSS GROUND} {
    set straps [m9_straps $net]
    if {![llength $straps]} {
      utl::error FLW 961 "$net has no M9 strap in [ord::get_db_block]"
    }
    set pin [list "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"]
    foreach strap $straps {
      lappend pin [format "        RECT  %.3f %.3f %.3f %.3f ;" {*}$strap]
    }
    lappend pin "    END" "  END $net"
    if {![regsub "  PIN $net\n.*?\n  END $net\n" $text "[join $pin \n]\n" text]} {
      utl::error FLW 962 "the abstract has no pin $net"
    }
    utl::info FLW 963 "$net: [llength $straps] M9 straps as pin shapes"
  }
  if {![regsub {\n    LAYER M9 ;\n(?: +RECT [^\n]*\n)+} $text "\n" text]} {
    utl::error FLW 964 "the abstract has no M9 obstruction to take out"
  }

  set file [open $::env(EXI_OUT) w]
  puts -nonewline $file $text
  close $file
  file delete $abstract
} elseif {$view in {slow fast}} {
  # only this corner is loaded, so that the fast view keeps the fast clock-to-output
  foreach lib $::env(EXI_LIBS) {
    read_liberty $lib
  }
  read_db $::env(EXI_ODB)
  read_spef $::env(EXI_SPEF)

  # hand-off constraints without driving cells
  read_sdc $::env(EXI_SDC)
  report_parasitic_annotation
  report_worst_slack -max
  report_worst_slack -min

  write_timing_model -library_name exi_top_$view -cell_name exi_top $::env(EXI_OUT)
} elseif {$view eq "budgets"} {
  # both corners are loaded, since the hand-off copy names one reference register for both
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib $::env(EXI_LIBS_[string toupper $corner]) {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(EXI_ODB)
  read_spef -corner slow $::env(EXI_SPEF_SLOW)
  read_spef -corner fast $::env(EXI_SPEF_FAST)
  set ::clock_tree_built 1
  read_sdc $::env(EXI_SDC)

  set lines {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4} {
      utl::error FLW 965 "$name gives no reference pin: '$words'"
    }
    set pin [lindex $words 3]
    set pin_name [get_full_name $pin]
    set figures {}
    foreach corner {slow fast} {
      set mean [mean_clock_arrival $name $corner]
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
      if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        utl::error FLW 966 "no arrival of $name at $pin_name at the $corner corner: $text"
      }
      set arrival [expr {($early + $late) / 2.0}]
      lappend figures $corner [format %.2f $mean] [format %.2f [expr {$arrival - $mean}]]
      utl::info FLW 967 "$name, $corner: mean arrival [format %.1f $mean] ps, $pin_name [format %+.1f [expr {$arrival - $mean}]] ps from it"
    }
    lappend lines [list $name [list -clock $name -reference_pin $pin_name] $figures]
  }
  set file [open $::env(EXI_OUT) w]
  puts $file [join $lines \n]
  close $file
} else {
  utl::error FLW 960 "unknown view $view"
}
