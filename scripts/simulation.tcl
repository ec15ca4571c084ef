set root [file dirname [file dirname [file normalize [info script]]]]
set macro_models {exi_fault_pkg.sv fakeregfile_32x46.sv fakeram_256x128.sv fakeram7_256x256.sv fakeram7_256x32.sv}

# the caller sets check_name
proc fail {message} {
  global check_name
  puts "FAIL $check_name: $message"
  exit 1
}

proc require_env {args} {
  global env
  foreach name $args {
    if {![info exists env($name)] || $env($name) eq ""} {
      fail "$name is not set (make passes the simulator's commands, SIMULATE and SIMULATE_GATES of tools/tools.mk)"
    }
  }
}

proc require_files {args} {
  foreach path $args {
    if {![file exists $path]} {
      fail "$path is missing"
    }
  }
}

# cell models of a netlist or of the RTL
proc cell_model_list {netlist model_dir out_dir} {
  global root
  if {[catch {exec tclsh [file join $root scripts cell_models.tcl] $netlist $model_dir $out_dir} message]} {
    fail "no cell models: $message"
  }
  return [file normalize [file join $out_dir cells.f]]
}

# one file list, then the simulator
proc simulate {command top design_files out_dir name plusargs} {
  global root macro_models
  file mkdir $out_dir
  set list_file [file join $out_dir $name.f]
  set files [open $list_file w]
  foreach file $design_files {
    puts $files $file
  }
  foreach model $macro_models {
    puts $files [file join $root models $model]
  }
  puts $files [file join $root tb $top.sv]
  close $files
  set log [file join $out_dir $name.log]
  set status [catch {exec {*}$command -f $list_file --top $top {*}$plusargs > $log 2>@1}]
  set channel [open $log]
  set text [read $channel]
  close $channel
  return [list $status $text $log]
}

# the bench's own verdict line, TAG PASS: or TAG FAIL:
proc verdict {status text log tag} {
  global check_name
  if {[regexp -line "^$tag FAIL: (.*)\$" $text -> reason]} {
    fail "$reason, log in $log"
  }
  if {![regexp -line "^$tag PASS: (.*)\$" $text -> figure]} {
    fail "the simulation ended without a verdict, log in $log"
  }
  if {$status} {
    fail "the simulator exited non-zero, log in $log"
  }
  return $figure
}
