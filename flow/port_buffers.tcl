set block [ord::get_db_block]

# the stock step bars the platform's cells only after this hook
set_dont_use $::env(DONT_USE_CELLS)
# inputs get the slow RVT buffer, since with the kept SLVT one the north inputs took 1,169 hold
# buffers after the tree where 636 had served (Hold endpoints by class, Release-1)
buffer_ports -inputs -buffer_cell $::env(EXI_INPUT_PORT_BUFFER)
buffer_ports -outputs

# buffer_ports passes by scan_en, whose loads are dont-touch, so it gets the output buffer cell here
set buffer_master [[[lindex [[[$block findBTerm cmd_ready] getNet] getITerms] 0] getInst] getMaster]
set scan_enable [$block findNet scan_en]
set branches [lmap iterm [$scan_enable getITerms] {$iterm getInst}]
foreach inst $branches {
  $inst setDoNotTouch 0
}
insert_buffer -net scan_en -buffer_cell [$buffer_master getName] -buffer_name scan_en_port_buffer
foreach inst $branches {
  $inst setDoNotTouch 1
}

# each buffer and its port's net are kept, since placement's repair turned 31 port buffers into inverter
# pairs and repair after the tree merged two of them into an AO22 that cmd_data[222] and cmd_data[225] then drove
set kept 0
set passed {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net == "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  set inst [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
  if {$inst != "NULL" && [regexp {^BUF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr kept
  } else {
    lappend passed [$bterm getName]
  }
}
utl::info FLW 944 "port buffers: $kept kept as they are; without one: [join $passed {, }]"
