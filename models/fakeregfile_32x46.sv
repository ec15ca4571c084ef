module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  logic [45:0] memory [32];
  string path;

  // stored word, with the injected stuck bit when this instance is selected
  function automatic logic [45:0] read_word(logic [4:0] address);
    logic [45:0] result;
    result = memory[address];
    if (exi_fault_pkg::hits(path, int'(address), 46)) begin
      result[exi_fault_pkg::bit_index] = exi_fault_pkg::value;
    end
    return result;
  endfunction

  initial begin
    path = exi_fault_pkg::clean_path($sformatf("%m"));
  end

  // bits with a mask bit of one are written
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // a read in the cycle of a write to the same word gives the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= read_word(raddr_in);
    end
  end

endmodule
