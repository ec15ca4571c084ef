module exi_bist_collar
  import exi_pkg::bist_bus_t;
#(
  parameter int WIDTH = 256,
  parameter int DEPTH = 256,
  parameter int ADDR_W = 8,
  parameter bit TWO_PORT = 1'b0,
  parameter int GROUP = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  bist_bus_t         bist_bus,
  input  logic              func_ce,
  input  logic              func_we,
  input  logic [ADDR_W-1:0] func_addr,
  input  logic [ADDR_W-1:0] func_waddr,
  input  logic [WIDTH-1:0]  func_wdata,
  output logic              ram_ce,
  output logic              ram_we,
  output logic [ADDR_W-1:0] ram_addr,
  output logic [ADDR_W-1:0] ram_waddr,
  output logic [WIDTH-1:0]  ram_wdata,
  input  logic [WIDTH-1:0]  ram_rdata,
  output logic              fail
);

  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic              active;
  logic [7:0]        position;
  logic              in_range;
  logic              bist_ce;
  logic              bist_we;
  logic              bist_read;
  logic [ADDR_W-1:0] bist_addr;
  logic              bist_data;
  logic              compare;
  logic              expect_one;
  logic [GROUPS-1:0] mismatch;

  // the march runs 256 steps; this macro takes part only below its depth
  assign in_range = {1'b0, position} < 9'(DEPTH);

  // local address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 8'd0;
    end else if (bist_bus.addr_reset) begin
      position <= {8{bist_bus.addr_down}};
    end else if (bist_bus.addr_step && bist_bus.addr_down) begin
      position <= position - 8'd1;
    end else if (bist_bus.addr_step) begin
      position <= position + 8'd1;
    end
  end

  // macro-side controls, registered next to the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_read <= 1'b0;
    end else begin
      active <= bist_bus.active;
      bist_ce <= bist_bus.op_valid & in_range & (~TWO_PORT | ~bist_bus.op_write);
      bist_we <= bist_bus.op_valid & in_range & bist_bus.op_write;
      bist_read <= bist_bus.op_valid & in_range & ~bist_bus.op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= position[ADDR_W-1:0];
    bist_data <= bist_bus.data_one;
  end

  // port muxes
  assign ram_ce = active ? bist_ce : func_ce;
  assign ram_we = active ? bist_we : func_we;
  assign ram_addr = active ? bist_addr : func_addr;
  assign ram_waddr = active ? bist_addr : func_waddr;
  assign ram_wdata = active ? {WIDTH{bist_data}} : func_wdata;

  // read data is valid in the cycle after the macro's edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= active & bist_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_one <= bist_data;
  end

  // compare in groups, then gather into the sticky flag
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LOW = g * GROUP;
    localparam int SIZE = (WIDTH - LOW < GROUP) ? WIDTH - LOW : GROUP;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mismatch[g] <= 1'b0;
      end else begin
        mismatch[g] <= compare & (expect_one ? ~&ram_rdata[LOW +: SIZE] : |ram_rdata[LOW +: SIZE]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (|mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
