module exi_flop_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             empty
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic [PTR_W:0]   count;
  logic             push;
  logic             pop;

  assign in_ready = count != DEPTH[PTR_W:0];
  assign out_valid = count != '0;
  assign out_data = entry[read_ptr];
  assign empty = count == '0;
  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // storage, no reset
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= in_data;
    end
  end

endmodule
