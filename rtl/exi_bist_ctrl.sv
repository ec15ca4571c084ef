module exi_bist_ctrl
  import exi_pkg::MACROS;
  import exi_pkg::bist_bus_t;
#(
  parameter int DRAIN = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              bist_mode,
  output bist_bus_t         bist_bus,
  input  logic [MACROS-1:0] fail_in,
  output logic              done,
  output logic              fail,
  output logic [MACROS-1:0] fail_vector,
  output logic [31:0]       cycles
);

  localparam int DRAIN_W = $clog2(DRAIN + 1);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic               running;
  logic               draining;
  logic               element_start;
  logic [2:0]         element;
  logic [7:0]         step;
  logic               second_op;
  logic [DRAIN_W-1:0] drain_count;
  logic [15:0]        cycle_count;

  logic      launch;
  logic      two_ops;
  logic      last_op;
  logic      last_step;
  logic      read_one;
  logic      drain_end;
  logic      issue;
  bist_bus_t bus_next;

  // march c-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
  assign launch = start & bist_mode & ~running & ~done;
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign last_op = ~two_ops | second_op;
  assign last_step = (step == 8'hff);
  assign read_one = (element == 3'd2) | (element == 3'd4);
  assign drain_end = draining & (drain_count == '0);
  assign issue = running & ~element_start & ~draining;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      element_start <= 1'b0;
      element <= 3'd0;
      step <= 8'd0;
      second_op <= 1'b0;
      drain_count <= '0;
    end else if (launch) begin
      running <= 1'b1;
      element_start <= 1'b1;
      element <= 3'd0;
      step <= 8'd0;
      second_op <= 1'b0;
    end else if (drain_end) begin
      running <= 1'b0;
      draining <= 1'b0;
    end else if (draining) begin
      drain_count <= drain_count - 1'b1;
    end else if (element_start) begin
      element_start <= 1'b0;
    end else if (running) begin
      second_op <= ~last_op;
      if (last_op) begin
        step <= step + 8'd1;
      end
      if (last_op && last_step && element == LAST_ELEMENT) begin
        draining <= 1'b1;
        drain_count <= DRAIN_W'(DRAIN - 1);
      end
      if (last_op && last_step && element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        element_start <= 1'b1;
      end
    end
  end

  // broadcast word
  always_comb begin
    bus_next.active = running;
    bus_next.op_valid = issue;
    bus_next.op_write = (element == 3'd0) | second_op;
    bus_next.data_one = read_one ^ second_op;
    bus_next.addr_reset = running & element_start;
    bus_next.addr_down = (element == 3'd3) | (element == 3'd4) | (element == LAST_ELEMENT);
    bus_next.addr_step = issue & last_op;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_bus <= '0;
    end else begin
      bist_bus <= bus_next;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_vector <= '0;
    end else if (running && drain_end) begin
      done <= 1'b1;
      fail <= |fail_in;
      fail_vector <= fail_in;
    end
  end

  // cycles from the accepting edge to the edge that raises done; 16 bits
  // hold five times the specification's limit and keep the adder short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= 16'd0;
    end else if (launch) begin
      cycle_count <= 16'd0;
    end else if (running) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  assign cycles = {16'd0, cycle_count};

endmodule
