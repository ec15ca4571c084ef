`timescale 1ns / 1ps

module exi_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int WINDOW = 256;

  // ports: shift mode, both clocks 10 ns in phase
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire lkreq_ready;
  wire lkrsp_valid;
  wire [33:0] lkrsp_data;
  wire cmd_ready;
  wire ntf_valid;
  wire [47:0] ntf_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire bist_done;
  wire bist_fail;

  exi_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .lkreq_valid(1'b0),
    .lkreq_ready(lkreq_ready),
    .lkreq_data(178'b0),
    .lkrsp_valid(lkrsp_valid),
    .lkrsp_ready(1'b0),
    .lkrsp_data(lkrsp_data),
    .cmd_valid(1'b0),
    .cmd_ready(cmd_ready),
    .cmd_data(232'b0),
    .ntf_valid(ntf_valid),
    .ntf_ready(1'b0),
    .ntf_data(ntf_data),
    .reg_req(1'b0),
    .reg_ack(reg_ack),
    .reg_write(1'b0),
    .reg_addr(8'b0),
    .reg_wdata(32'b0),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #5 core_clk = ~core_clk;
  always #5 reg_clk = ~reg_clk;

  // expected lengths and the pattern
  int expected [CHAINS];
  int longest;
  int cycles;
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  bit [31:0] lfsr;

  // a chain of L flops shows the bit sent in cycle t at scan_out in cycle t + L
  function automatic int find_lag(int chain, output bit inverted);
    for (int lag = 0; lag + WINDOW <= cycles; lag++) begin
      bit found = 1'b1;
      inverted = seen[lag][chain] !== sent[0][chain];
      for (int t = lag; t < cycles; t++) begin
        if ($isunknown(seen[t][chain]) || (seen[t][chain] ^ inverted) !== sent[t - lag][chain]) begin
          found = 1'b0;
          break;
        end
      end
      if (found)
        return lag;
    end
    return -1;
  endfunction

  initial begin
    automatic int failures = 0;
    automatic int measured_min = MAX_CYCLES;
    automatic int measured_max = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("SCAN FAIL: no +length%0d", chain);
        $finish;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = 2 * longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench", longest);
      $finish;
    end
    lfsr = 32'h1bad_5eed;

    // shift: drive and sample between the rising edges
    for (int t = 0; t < cycles; t++) begin
      @(negedge core_clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        sent[t][chain] = lfsr[0];
      end
      scan_in = sent[t];
    end

    // each chain's length and content
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      automatic int lag = find_lag(chain, inverted);
      if (lag < 0) begin
        $display("chain %2d: FAIL, the pattern never reaches scan_out[%0d] intact", chain, chain);
        failures++;
      end else if (lag != expected[chain]) begin
        $display("chain %2d: FAIL, %0d flops, the chain list gives %0d", chain, lag, expected[chain]);
        failures++;
      end else begin
        measured_min = lag < measured_min ? lag : measured_min;
        measured_max = lag > measured_max ? lag : measured_max;
        $display("chain %2d: %0d flops, %0d bits compared%s", chain, lag, cycles - lag,
                 inverted ? ", inverted" : "");
      end
    end
    if (failures)
      $display("SCAN FAIL: %0d of %0d chains wrong", failures, CHAINS);
    else
      $display("SCAN PASS: %0d chains of %0d to %0d flops shift their pattern intact", CHAINS, measured_min, measured_max);
    $finish;
  end

endmodule
