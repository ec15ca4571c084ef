lassign $argv cell_area macro_area utilization aspect
set site_width 0.054
set row_height 0.270

set area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($area * $aspect)}]
set height [expr {$area / $width}]

set sites [expr {round($width / $site_width)}]
set rows [expr {round($height / $row_height)}]
puts [format "%.3f %.3f" [expr {$sites * $site_width}] [expr {$rows * $row_height}]]
