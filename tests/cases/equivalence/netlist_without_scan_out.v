module exi_top(core_clk, scan_in);
  input core_clk;
  input [15:0] scan_in;
endmodule
