# Prints the core width and height in um for a utilization and an aspect ratio,
# snapped to the placement site (0.054 x 0.270 um).
# usage: tclsh core_size.tcl CELL_AREA MACRO_AREA UTILIZATION ASPECT

lassign $argv cell_area macro_area utilization aspect
set site_width 0.054
set row_height 0.270

set area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($area * $aspect)}]
set height [expr {$area / $width}]

set sites [expr {round($width / $site_width)}]
set rows [expr {round($height / $row_height)}]
puts [format "%.3f %.3f" [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
