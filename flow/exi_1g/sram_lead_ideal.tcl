# the SRAM clock lead that the tree will build, as ideal latency on the macro clock pins, so that
# placement repairs the read paths out of the macros and the paths into them as they will be timed
set block [ord::get_db_block]
set macro_clock_pins {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
set_clock_latency -[expr {double($::env(EXI_MACRO_CLOCK_LEAD))}] $macro_clock_pins
utl::info FLW 948 "SRAM clock lead of $::env(EXI_MACRO_CLOCK_LEAD) ps on [llength $macro_clock_pins] macro clock pins"
