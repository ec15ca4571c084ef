# words: netlist in, netlist out, top module, output ports to turn into inner wires
lassign $argv source target top
set ports [lrange $argv 3 end]
set channel [open $source r]
set text [read $channel]
close $channel

# port list of the top
set header_start [string first "module $top" $text]
set list_start [string first "(" $text $header_start]
set list_end [string first ");" $text $list_start]
set kept {}
foreach name [split [string range $text [expr {$list_start + 1}] [expr {$list_end - 1}]] ,] {
  if {[string trim [string trim $name] \\] ni $ports} {
    lappend kept [string trim $name]
  }
}
set text [string replace $text [expr {$list_start + 1}] [expr {$list_end - 1}] "\n    [join $kept ",\n    "]"]

# declarations
foreach port $ports {
  set pattern "output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?\\\\?$port\\s*;)"
  if {![regsub $pattern $text {wire\1} text]} {
    puts stderr "no output $port in $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
