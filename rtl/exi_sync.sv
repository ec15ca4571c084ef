module exi_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // plain flops without reset, so a reset input can pass through them
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= data_in;
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage[s] <= stage[s-1];
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
