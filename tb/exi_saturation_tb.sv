module exi_saturation_tb;

  exi_tb bench ();

  initial bench.walk_setter = 1;

  // force and release leave the value in the count until its next core edge
  always @(bench.walk_set_request) begin
    force bench.dut.u_regs.long_walks = bench.walk_set_value;
    release bench.dut.u_regs.long_walks;
  end

endmodule
