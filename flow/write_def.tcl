read_db $env(EXI_ODB)
write_def $env(EXI_DEF)
write_verilog $env(EXI_NETLIST)
