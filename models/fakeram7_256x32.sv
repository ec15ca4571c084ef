module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];
  string path;

  // stored word, with the injected stuck bit when this instance is selected
  function automatic logic [31:0] read_word(logic [7:0] address);
    logic [31:0] result;
    result = memory[address];
    if (exi_fault_pkg::hits(path, int'(address), 32)) begin
      result[exi_fault_pkg::bit_index] = exi_fault_pkg::value;
    end
    return result;
  endfunction

  initial begin
    path = exi_fault_pkg::clean_path($sformatf("%m"));
  end

  // a write replaces the word and leaves rd_out as it was
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= read_word(addr_in);
    end
  end

endmodule
