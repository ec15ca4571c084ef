module exi_sram_node
  import exi_pkg::bist_bus_t;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  bist_bus_t    bist_bus,
  output logic         bist_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [7:0]   unused_waddr;
  logic [255:0] ram_wdata;

  exi_bist_collar #(
    .WIDTH(256),
    .DEPTH(256),
    .ADDR_W(8),
    .TWO_PORT(1'b0)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_bus(bist_bus),
    .func_ce(ce),
    .func_we(we),
    .func_addr(addr),
    .func_waddr(addr),
    .func_wdata(wdata),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_waddr(unused_waddr),
    .ram_wdata(ram_wdata),
    .ram_rdata(rdata),
    .fail(bist_fail)
  );

  fakeram7_256x256 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(rdata)
  );

endmodule
