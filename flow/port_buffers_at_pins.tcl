set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
# port buffers go back to their pins after global placement, which had pulled a scan_in buffer 270 um
# away on a dont-touch net that repair cannot buffer, and its input slew failed at the slow corner
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set pin [$bterm getBBox]
  set cell [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax] - [$cell getDX]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - [$cell getDY]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$cell getDX])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$cell getDY])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 945 "port buffers: $moved moved to their pins"
