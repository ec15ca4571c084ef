# The platform gives M8 and M9 no resistance, and the drop analysis of the final report stops
# without it; the values are the extraction rules'. Only the grid uses these layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# A Verilog netlist keeps cells and nets in one name space, and the clock steps name each new
# net after the cell that drives it; such nets take a suffix before the final netlist is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 992 "$renamed nets renamed apart from the cells of the same name"
