foreach lib $::env(EXI_LIBS) {
  read_liberty $lib
}
read_verilog $::env(EXI_NETLIST)
link_design exi_top

puts "reading $::env(EXI_SDC)"
if {[catch {read_sdc $::env(EXI_SDC)} message]} {
  puts "Error: $message"
  exit 1
}
puts "read $::env(EXI_SDC)"
check_setup -verbose
report_checks -path_delay max -group_path_count 1 -format end
