module exi_sram_queue
  import exi_pkg::bist_bus_t;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata,
  input  bist_bus_t   bist_bus,
  output logic        bist_fail
);

  logic        ram_re;
  logic        ram_we;
  logic [4:0]  ram_raddr;
  logic [4:0]  ram_waddr;
  logic [45:0] ram_wdata;

  exi_bist_collar #(
    .WIDTH(46),
    .DEPTH(32),
    .ADDR_W(5),
    .TWO_PORT(1'b1)
  ) u_collar (
    .clk(clk),
    .rst_n(rst_n),
    .bist_bus(bist_bus),
    .func_ce(re),
    .func_we(we),
    .func_addr(raddr),
    .func_waddr(waddr),
    .func_wdata(wdata),
    .ram_ce(ram_re),
    .ram_we(ram_we),
    .ram_addr(ram_raddr),
    .ram_waddr(ram_waddr),
    .ram_wdata(ram_wdata),
    .ram_rdata(rdata),
    .fail(bist_fail)
  );

  // both ports on the core clock; the mask is unused because every write replaces the word
  fakeregfile_32x46 u_ram (
    .rclk(clk),
    .ren_in(ram_re),
    .raddr_in(ram_raddr),
    .rdata_out(rdata),
    .wclk(clk),
    .wen_in(ram_we),
    .waddr_in(ram_waddr),
    .wdata_in(ram_wdata),
    .wmask_in({46{1'b1}})
  );

endmodule
