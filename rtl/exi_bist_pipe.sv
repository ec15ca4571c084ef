module exi_bist_pipe #(
  parameter int WIDTH = 7,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage[0] <= '0;
    end else begin
      stage[0] <= data_in;
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage[s] <= '0;
      end else begin
        stage[s] <= stage[s-1];
      end
    end
  end

  assign data_out = stage[STAGES-1];

endmodule
