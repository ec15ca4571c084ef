# the platform gives M8 and M9 no resistance and the final report's drop analysis stops without it,
# so the extraction rules' values are set here
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the clock steps name new nets after their driving cells, which a Verilog netlist cannot tell
# apart, so such nets take a suffix
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
utl::info FLW 992 "$renamed nets renamed apart from the cells of the same name"
