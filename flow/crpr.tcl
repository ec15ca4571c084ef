# hold is timed with clock reconvergence pessimism removed, as sign-off times it
set ::sta_crpr_enabled 1
utl::info FLW 986 "clock reconvergence pessimism removal [expr {[sta::crpr_enabled] ? "on" : "off"}], mode $::sta_crpr_mode"
