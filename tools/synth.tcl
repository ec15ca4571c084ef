# words: output folder, top, sdc, then the RTL files; libraries and limits come from the environment (tools.mk)
lassign $argv out_dir top sdc
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

# libraries: standard cells at the slow corner, lvt first so that it sets the units, macros last
foreach lib [concat $env(SYNTH_CELL_LIBS) $env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# slvt counts dearer than its twins, so that it is used on late paths only
set_layout_estimate -figures [list leak_price $env(SYNTH_SLVT_PRICE)]

# registers stay as written and store their own value, for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# cells keep the path of their unit, for the count by unit
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates stay even where their enable is constant
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -stages [file join $out_dir stages]

report_results > [file join $out_dir results.txt]
report_estimate > [file join $out_dir estimate.txt]
report_cell_usage > [file join $out_dir cells_by_module.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
write_netlist -flat -paths [file join $out_dir $top.v]
write_register_record -flat [file join $out_dir registers.tsv]

# cells by unit: the module instance of each cell, on the first level and in full
set registers {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict set registers [get_full_name $cell] 1
  }
}
set total 0
set slvt 0
set first_level {}
set full_path {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set parts [split $name /]
  set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : $top}]
  set path [expr {[llength $parts] > 1 ? [join [lrange $parts 0 end-1] /] : $top}]
  set is_register [dict exists $registers $name]
  foreach {table key} [list first_level $unit full_path $path] {
    set counts [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : {0 0}}]
    dict set $table $key [list [expr {[lindex $counts 0] + 1}] [expr {[lindex $counts 1] + $is_register}]]
  }
  incr total
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
foreach {table file} {first_level cells_by_unit.txt full_path cells_by_instance.txt} {
  set out [open [file join $out_dir $file] w]
  puts $out [format "%-48s %8s %9s" unit cells registers]
  foreach key [lsort [dict keys [set $table]]] {
    lassign [dict get [set $table] $key] cells regs
    puts $out [format "%-48s %8d %9d" $key $cells $regs]
  }
  puts $out [format "%-48s %8d %9d" total $total [dict size $registers]]
  close $out
}

# slvt share against the specification's limit
set slvt_pct [expr {100.0 * $slvt / max($total, 1)}]
puts [format "slvt cells: %d of %d (%.1f%%), limit %s%%" $slvt $total $slvt_pct $env(SYNTH_SLVT_MAX_PCT)]
if {$slvt_pct > $env(SYNTH_SLVT_MAX_PCT)} {
  puts "slvt share over the limit: raise SYNTHESIS_SLVT_PRICE"
  file delete [file join $out_dir $top.v]
  exit 1
}
