source [file join $::env(EXI_FLOW_DIR) place_checks.tcl]

# port buffers locked at their pins
# release 2.0's tree repair gave ntf_ready's buffer a far load and moved it 33 um from its pin, so each
# buffer is fixed once detailed placement has legalized it, and the stage stops on one beyond the limit
set block [ord::get_db_block]
set limit [ord::microns_to_dbu $::env(EXI_PORT_BUFFER_MAX_UM)]
set locked 0
set far {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set dx [expr {max(0, max([$pin xMin] - [$cell xMax], [$cell xMin] - [$pin xMax]))}]
  set dy [expr {max(0, max([$pin yMin] - [$cell yMax], [$cell yMin] - [$pin yMax]))}]
  if {$dx + $dy > $limit} {
    lappend far "[$bterm getName] [ord::dbu_to_microns [expr {$dx + $dy}]] um"
  }
  $inst setPlacementStatus FIRM
  incr locked
}
utl::info FLW 946 "port buffers: $locked fixed at their pins"
if {[llength $far]} {
  utl::error FLW 947 "port buffers beyond $::env(EXI_PORT_BUFFER_MAX_UM) um of their pins: [join $far {, }]"
}
