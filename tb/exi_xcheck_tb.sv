`timescale 1ns / 1ps

module exi_xcheck_tb;

  // minimum reset lengths of the interface specification
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 3000;
  // inputs change this long after the rising edge of their own clock
  localparam realtime DRIVE_DELAY = 0.2;

  // ports: every input known, every register of the design unknown
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic lkreq_valid = 1'b0;
  wire lkreq_ready;
  logic [177:0] lkreq_data = '0;
  wire lkrsp_valid;
  logic lkrsp_ready = 1'b1;
  wire [33:0] lkrsp_data;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [231:0] cmd_data = '0;
  wire ntf_valid;
  logic ntf_ready = 1'b1;
  wire [47:0] ntf_data;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire [15:0] scan_out;
  wire bist_done;
  wire bist_fail;

  exi_top dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .lkreq_valid(lkreq_valid),
    .lkreq_ready(lkreq_ready),
    .lkreq_data(lkreq_data),
    .lkrsp_valid(lkrsp_valid),
    .lkrsp_ready(lkrsp_ready),
    .lkrsp_data(lkrsp_data),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_data(ntf_data),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // clocks: 800 MHz core, 100 MHz register clock at an odd phase
  always #0.625 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #5 reg_clk = ~reg_clk;
  end

  // control outputs, checked at every change and clock edge once the resets have acted: each reset
  // is seen within 3 cycles of its clock (two synchronizer flops and the reset itself)
  wire [6:0] controls = {lkreq_ready, lkrsp_valid, cmd_ready, ntf_valid, reg_ack, bist_done, bist_fail};
  wire [6:0] core_controls = 7'b1111011;
  wire [6:0] reg_controls = 7'b0000100;
  bit core_armed = 1'b0;
  bit reg_armed = 1'b0;
  bit released = 1'b0;
  int unknowns = 0;
  longint checks = 0;

  task automatic check_controls(string when);
    logic [6:0] watched;
    watched = controls & ({7{core_armed}} & core_controls | {7{reg_armed}} & reg_controls);
    if (!core_armed && !reg_armed)
      return;
    checks++;
    if ($isunknown(watched)) begin
      unknowns++;
      if (unknowns <= 10)
        $display("%t: unknown control output %s: lkreq_ready %b lkrsp_valid %b cmd_ready %b ntf_valid %b reg_ack %b bist_done %b bist_fail %b",
                 $realtime, when, lkreq_ready, lkrsp_valid, cmd_ready, ntf_valid, reg_ack, bist_done, bist_fail);
    end
  endtask

  // traffic seen, so that a run that never left reset cannot pass
  int lookups = 0;
  int responses = 0;
  int commands = 0;
  int notices = 0;

  always @(posedge core_clk) begin
    lookups += int'(lkreq_valid && lkreq_ready === 1'b1);
    responses += int'(lkrsp_valid === 1'b1 && lkrsp_ready);
    commands += int'(cmd_valid && cmd_ready === 1'b1);
    notices += int'(ntf_valid === 1'b1 && ntf_ready);
  end

  always @(controls) begin
    check_controls("on a change");
    if ($test$plusargs("trace"))
      $display("%t controls %b", $realtime, controls);
  end
  always @(negedge core_clk)
    check_controls("at a core_clk edge");
  always @(negedge reg_clk)
    check_controls("at a reg_clk edge");

  // register access, four-phase
  task automatic reg_access(bit write, bit [7:0] address, bit [31:0] data);
    int waited = 0;
    @(posedge reg_clk);
    reg_write <= #(DRIVE_DELAY) write;
    reg_addr <= #(DRIVE_DELAY) address;
    reg_wdata <= #(DRIVE_DELAY) data;
    @(posedge reg_clk);
    reg_req <= #(DRIVE_DELAY) 1'b1;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(posedge reg_clk);
      waited++;
    end
    reg_req <= #(DRIVE_DELAY) 1'b0;
    while (reg_ack !== 1'b0 && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= 200)
      $display("%t: no complete handshake for the access to %02h", $realtime, address);
  endtask

  // resets at their minimum lengths, together from the start
  initial begin
    fork
      begin
        repeat (3) @(posedge core_clk);
        @(negedge core_clk);
        core_armed = 1'b1;
        check_controls("once the core reset has acted");
      end
      begin
        repeat (3) @(posedge reg_clk);
        @(negedge reg_clk);
        reg_armed = 1'b1;
        check_controls("once the register-domain reset has acted");
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        core_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        reg_rst_n <= #(DRIVE_DELAY) 1'b1;
      end
    join
    released = 1'b1;
  end

  // traffic after initialization: enables, lookups and commands with known random data
  bit [31:0] draw = 32'h5eed_1234;

  function automatic bit [31:0] next_draw();
    draw = draw ^ (draw << 13);
    draw = draw ^ (draw >> 17);
    draw = draw ^ (draw << 5);
    return draw;
  endfunction

  initial begin
    wait (released);
    repeat (300) @(posedge core_clk);
    reg_access(1'b1, 8'h03, 32'd16);
    reg_access(1'b1, 8'h01, 32'h7);
    reg_access(1'b0, 8'h02, 32'h0);
    for (int step = 0; step < 400; step++) begin
      @(posedge core_clk);
      if (!lkreq_valid || lkreq_ready === 1'b1) begin
        lkreq_valid <= #(DRIVE_DELAY) next_draw() % 3 == 0;
        for (int word = 0; word < 6; word++)
          lkreq_data[word * 32 +: 32] <= #(DRIVE_DELAY) next_draw();
      end
      if (!cmd_valid || cmd_ready === 1'b1) begin
        cmd_valid <= #(DRIVE_DELAY) next_draw() % 5 == 0;
        for (int word = 0; word < 8; word++)
          cmd_data[word * 32 +: 32] <= #(DRIVE_DELAY) next_draw();
        cmd_data[231:230] <= #(DRIVE_DELAY) 2'(next_draw() % 3);
      end
      lkrsp_ready <= #(DRIVE_DELAY) next_draw() % 4 != 0;
      ntf_ready <= #(DRIVE_DELAY) next_draw() % 4 != 0;
    end
    @(posedge core_clk);
    lkreq_valid <= #(DRIVE_DELAY) 1'b0;
    cmd_valid <= #(DRIVE_DELAY) 1'b0;
    lkrsp_ready <= #(DRIVE_DELAY) 1'b1;
    ntf_ready <= #(DRIVE_DELAY) 1'b1;
    reg_access(1'b0, 8'h07, 32'h0);
    repeat (RUN_CYCLES - 700) @(posedge core_clk);

    if (unknowns)
      $display("XCHECK FAIL: %0d of %0d checks found an unknown control output", unknowns, checks);
    else if (!responses || !notices)
      $display("XCHECK FAIL: no traffic, %0d lookups answered and %0d commands noticed", responses, notices);
    else
      $display("XCHECK PASS: %0d checks over %0d core cycles, %0d lookups, %0d responses, %0d commands, %0d notices, no unknown control output",
               checks, RUN_CYCLES, lookups, responses, commands, notices);
    $finish;
  end

  // watchdog
  initial begin
    #(RUN_CYCLES * 1.25 * 4);
    $display("XCHECK FAIL: watchdog, the run did not end");
    $finish;
  end

endmodule
