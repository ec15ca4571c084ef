foreach lef $env(EXI_LEFS) {
  read_lef $lef
}
read_verilog $env(EXI_NETLIST)
link_design exi_top

set db [ord::get_db]
set area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  # each flop counts as the scan flop that replaces it
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> strength library]} {
    set master [$db findMaster SDFHx${strength}_$library]
    incr flops
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "scan netlist: %.0f um2 of standard cells, %d scan flops" $area $flops]
puts [format "EXI_CELL_AREA = %.0f" $area]
