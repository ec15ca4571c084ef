create_clock -name core_clk -period 1250 [get_ports core_clk]
