`timescale 1ns / 1ps

module exi_tb;

  import exi_tb_pkg::*;
  import exi_ref_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic lkreq_valid = 1'b0;
  wire lkreq_ready;
  logic [LKREQ_W-1:0] lkreq_data = '0;
  wire lkrsp_valid;
  logic lkrsp_ready = 1'b0;
  wire [LKRSP_W-1:0] lkrsp_data;
  logic cmd_valid = 1'b0;
  wire cmd_ready;
  logic [CMD_W-1:0] cmd_data = '0;
  wire ntf_valid;
  logic ntf_ready = 1'b0;
  wire [NTF_W-1:0] ntf_data;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  logic bist_mode = 1'b0;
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
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run settings
  string test_name;
  int seed_arg;
  // +seeds=K runs the named tests K times, at seeds seed_arg to seed_arg + K - 1,
  // each from its own power-on and generator; the clock phase is the first seed's
  int seed_count;
  real core_period;
  real reg_period;
  real reg_phase;
  exi_random rng;
  bit [63:0] name_mix;
  exi_ref_model model;
  int bench_errors;
  // mixes of the workload under the promised rate, which fail the run with $error
  string rate_shortfall;
  bit verbose_resets;
  // +trace_draws prints the stimulus as the edges of its own clock sample it,
  // to compare two simulators: resets and BIST mode, accepted lookups and
  // commands, and register requests
  bit trace_draws;
  bit [1:0] traced_core_inputs = 2'b00;
  bit traced_reg_reset = 1'b0;
  longint watchdog_cycles;
  longint watchdog_start = 0;

  // every input changes this long after the rising edge of its own clock,
  // so no edge samples an input that changes at it
  localparam realtime DRIVE_DELAY = 0.2;

  // the bench sets each input's next level and a process of its own drives
  // the port. Verilator stops an initial process for the delay of a delayed
  // nonblocking assignment, so a task that drove a port itself went on after
  // the edge's updates and read every count one higher. Each drive is a
  // blocking assignment after the delay, because the simulator has a known
  // fault in level-sensitive blocks that store by <=, and no edge of the
  // port's own clock falls inside the delay.
  logic core_rst_n_next = 1'b0;
  logic reg_rst_n_next = 1'b0;
  logic bist_mode_next = 1'b0;
  logic lkreq_valid_next = 1'b0;
  logic [LKREQ_W-1:0] lkreq_data_next = '0;
  logic lkrsp_ready_next = 1'b0;
  logic cmd_valid_next = 1'b0;
  logic [CMD_W-1:0] cmd_data_next = '0;
  logic ntf_ready_next = 1'b0;
  logic reg_req_next = 1'b0;
  logic reg_write_next = 1'b0;
  logic [7:0] reg_addr_next = '0;
  logic [31:0] reg_wdata_next = '0;

  always @(core_rst_n_next)
    core_rst_n = #(DRIVE_DELAY) core_rst_n_next;
  always @(reg_rst_n_next)
    reg_rst_n = #(DRIVE_DELAY) reg_rst_n_next;
  always @(bist_mode_next)
    bist_mode = #(DRIVE_DELAY) bist_mode_next;
  always @(lkreq_valid_next)
    lkreq_valid = #(DRIVE_DELAY) lkreq_valid_next;
  always @(lkreq_data_next)
    lkreq_data = #(DRIVE_DELAY) lkreq_data_next;
  always @(lkrsp_ready_next)
    lkrsp_ready = #(DRIVE_DELAY) lkrsp_ready_next;
  always @(cmd_valid_next)
    cmd_valid = #(DRIVE_DELAY) cmd_valid_next;
  always @(cmd_data_next)
    cmd_data = #(DRIVE_DELAY) cmd_data_next;
  always @(ntf_ready_next)
    ntf_ready = #(DRIVE_DELAY) ntf_ready_next;
  always @(reg_req_next)
    reg_req = #(DRIVE_DELAY) reg_req_next;
  always @(reg_write_next)
    reg_write = #(DRIVE_DELAY) reg_write_next;
  always @(reg_addr_next)
    reg_addr = #(DRIVE_DELAY) reg_addr_next;
  always @(reg_wdata_next)
    reg_wdata = #(DRIVE_DELAY) reg_wdata_next;

  // core cycle count: every process that samples at a rising edge sees the
  // edge's own number
  longint cyc = 0;

  always @(posedge core_clk)
    cyc <= cyc + 1;

  // the bench's generator from a seed and the run's test names
  task automatic seed_generator(int seed);
    name_mix = 64'(seed) * 64'h2545_f491_4f6c_dd1d;
    for (int i = 0; i < test_name.len(); i++)
      name_mix = (name_mix ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
    rng = new(name_mix);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed_arg))
      seed_arg = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    reg_period = 10.013;
    if (!$value$plusargs("seeds=%d", seed_count))
      seed_count = 1;
    if (seed_count < 1)
      seed_count = 1;
    seed_generator(seed_arg);
    reg_phase = 0.317 + real'(rng.below(9000)) / 1000.0;
    model = new();
    model.verbose = $test$plusargs("verbose");
    trace_draws = $test$plusargs("trace_draws");
    bench_errors = 0;
    watchdog_cycles = 200000;
  end

  // clocks: reg_clk drifts against core_clk, from a phase that the seed
  // picks. One process makes both edges, in picoseconds, and samples the north
  // ports before it raises core_clk. A task that either clock resumes then
  // sees that edge's sample, which two simulators otherwise order differently.
  initial begin
    longint now;
    longint core_half;
    longint reg_half;
    longint core_next;
    longint reg_next;
    #(0.1);
    now = 100;
    core_half = longint'(core_period * 500.0);
    reg_half = longint'(reg_period * 500.0);
    core_next = now + core_half;
    reg_next = 200 + longint'(reg_phase * 1000.0) + reg_half;
    forever begin
      longint next;
      next = core_next < reg_next ? core_next : reg_next;
      #((next - now) * 1ps);
      now = next;
      if (now == core_next) begin
        if (!core_clk)
          sample_north_ports();
        core_clk = ~core_clk;
        core_next += core_half;
      end
      if (now == reg_next) begin
        reg_clk = ~reg_clk;
        reg_next += reg_half;
      end
    end
  end

  // the run's first draws, to compare the stimulus of two simulators
  bit tick_period_shown;
  bit first_lookup_shown;
  bit first_command_shown;

  function automatic void fail(string message);
    bench_errors++;
    if (bench_errors <= 40)
      $display("BENCH ERROR at cycle %0d: %s", cyc, message);
  endfunction

  task automatic finish_bench();
    int total;
    total = bench_errors + model.errors;
    if (!tick_period_shown)
      $display("DRAW tick_period none");
    if (!first_lookup_shown)
      $display("DRAW first_lookup none");
    if (!first_command_shown)
      $display("DRAW first_command none");
    if (trace_draws)
      $display("TRACE %0d end rng %016h", cyc, rng.state);
    $display("FIGURE cycles %0d", cyc);
    $display("checked %0d lookups and %0d notices (%0d expired), %0d errors", model.checked_lookups,
             model.checked_notices, model.expired_notices, total);
    $display("FIGURE late_expiries %0d", model.late_expiries);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    if (rate_shortfall != "")
      $error("lookups per 1,000 cycles under 990:%s", rate_shortfall);
    $finish;
  endtask

  always @(posedge core_clk)
    if (cyc - watchdog_start > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end

  // ------------------------------------------------------------------
  // north ports
  // ------------------------------------------------------------------

  lookup_t lookup_queue[$];
  command_t command_queue[$];
  lookup_t lookup_current;
  command_t command_current;
  bit lookup_held;
  bit command_held;
  bit lookups_paused;
  bit commands_paused;

  int response_stall_percent;
  bit response_hold;
  int notice_stall_percent;
  bit notice_hold;

  // core reset windows in which the north outputs must be quiet
  bit core_resetting;
  longint ignore_until = -1;
  longint quiet_from = -1;
  longint quiet_until = -1;
  bit initialized;
  bit bist_done_seen;
  bit bist_fail_seen;

  longint lookups_accepted;
  longint lookups_answered;
  longint commands_accepted;
  longint notices_seen;
  longint lookup_accept_cycles[$];
  int latencies[$];
  longint response_visible = -1;
  int peak_outstanding;
  notice_t notice_by_action[int];
  longint notice_cycle_by_action[int];
  longint command_accept_cycle[int];
  notice_t expired_log[$];
  longint expired_log_cycles[$];
  notice_t insert_log[$];
  // responses with the cycles of their acceptance and transfer, kept while a test asks for them
  bit keep_responses;
  response_t kept_responses[$];
  longint kept_accepted[$];
  longint kept_answered[$];

  bit previous_response_valid;
  bit previous_response_ready;
  logic [LKRSP_W-1:0] previous_response_data;
  bit previous_notice_valid;
  bit previous_notice_ready;
  logic [NTF_W-1:0] previous_notice_data;

  function automatic string command_fields(command_t c);
    string head;
    head = $sformatf("opcode %0d oneshot %0d timeout %0d action %04h key %08h", c.opcode, c.oneshot, c.timeout,
                     c.action, c.key);
    return {head, $sformatf(" raddr %032h prefix %0d rport %04h pmask %04h handle %0d generation %0d", c.raddr,
                            c.prefix, c.rport, c.pmask, c.handle, c.generation)};
  endfunction

  function automatic int outstanding();
    return int'(lookups_accepted - lookups_answered);
  endfunction

  // the north ports at a rising core_clk edge, before the block sees it
  task automatic sample_north_ports();
    bit ignoring;
    ignoring = core_resetting || cyc <= ignore_until;
    if (trace_draws && {core_rst_n, bist_mode} !== traced_core_inputs) begin
      $display("TRACE %0d core_rst_n %b bist_mode %b", cyc, core_rst_n, bist_mode);
      traced_core_inputs = {core_rst_n, bist_mode};
    end

    // outputs fixed by the specification in every cycle
    if (initialized && $isunknown({lkreq_ready, cmd_ready, lkrsp_valid, ntf_valid, bist_done, bist_fail}))
      fail("a north control output or a BIST output is unknown");
    if (lkrsp_valid === 1'b1 && $isunknown(lkrsp_data))
      fail("lkrsp_data unknown while valid");
    if (ntf_valid === 1'b1 && $isunknown(ntf_data))
      fail("ntf_data unknown while valid");
    if (cyc >= quiet_from && cyc <= quiet_until &&
        (lkreq_ready !== 1'b0 || cmd_ready !== 1'b0 || lkrsp_valid !== 1'b0 || ntf_valid !== 1'b0))
      fail($sformatf("ready or valid high during core reset or initialization (reset seen %0d, sweep ends %0d)",
                     quiet_from, quiet_until));
    if (!ignoring && initialized) begin
      if (!bist_mode && (bist_done !== 1'b0 || bist_fail !== 1'b0))
        fail("bist_done or bist_fail high in functional mode");
      if (bist_mode && (lkreq_ready !== 1'b0 || cmd_ready !== 1'b0))
        fail("lkreq_ready or cmd_ready high while bist_mode is high");
      if (bist_mode && bist_done_seen && bist_done !== 1'b1)
        fail("bist_done fell before a core reset");
      if (bist_mode && bist_fail === 1'b1 && bist_done !== 1'b1)
        fail("bist_fail high without bist_done");
      if (bist_mode && bist_done_seen && bist_fail !== bist_fail_seen)
        fail("bist_fail changed after the March ended");
      if (model.ctrl_surely_clear(0) && lkreq_ready !== 1'b0)
        fail("lkreq_ready high while lookups are disabled");
      if (model.ctrl_surely_clear(1) && cmd_ready !== 1'b0)
        fail("cmd_ready high while commands are disabled");
      if (outstanding() >= MAX_OUTSTANDING && lkreq_ready !== 1'b0)
        fail($sformatf("lkreq_ready high with %0d lookups outstanding", outstanding()));
      if (outstanding() < READY_OUTSTANDING && lkreq_ready !== 1'b1 && model.ctrl_surely_set(0) && !bist_mode &&
          !(cyc >= quiet_from && cyc <= quiet_until))
        fail($sformatf("lkreq_ready low with %0d lookups outstanding while lookups are enabled", outstanding()));
      if (previous_response_valid && !previous_response_ready &&
          (lkrsp_valid !== 1'b1 || lkrsp_data !== previous_response_data))
        fail("lookup response dropped or changed while not taken");
      if (previous_notice_valid && !previous_notice_ready &&
          (ntf_valid !== 1'b1 || ntf_data !== previous_notice_data))
        fail("notice dropped or changed while not taken");
    end
    if (!ignoring && initialized && bist_done === 1'b1 && !bist_done_seen) begin
      bist_done_seen = 1;
      bist_fail_seen = bist_fail === 1'b1;
    end
    previous_response_valid = !ignoring && lkrsp_valid === 1'b1;
    previous_response_ready = lkrsp_ready;
    previous_response_data = lkrsp_data;
    previous_notice_valid = !ignoring && ntf_valid === 1'b1;
    previous_notice_ready = ntf_ready;
    previous_notice_data = ntf_data;

    // responses
    if (lkrsp_valid === 1'b1 && response_visible < 0)
      response_visible = cyc;
    if (!ignoring && lkrsp_valid === 1'b1 && lkrsp_ready) begin
      response_t r;
      longint accepted;
      r = unpack_response(lkrsp_data);
      model.response_seen(r, cyc);
      accepted = lookup_accept_cycles.size() > 0 ? lookup_accept_cycles.pop_front() : -1;
      if (accepted >= 0)
        latencies.push_back(int'(response_visible - accepted - 1));
      if (keep_responses) begin
        kept_responses.push_back(r);
        kept_accepted.push_back(accepted);
        kept_answered.push_back(cyc);
      end
      lookups_answered++;
      response_visible = -1;
    end
    else if (lkrsp_valid === 1'b1 && lkrsp_ready) begin
      response_visible = -1;
    end

    // notices
    if (!ignoring && ntf_valid === 1'b1 && ntf_ready) begin
      notice_t n;
      n = unpack_notice(ntf_data);
      model.notice_seen(n, cyc);
      notices_seen++;
      if (n.kind == KIND_EXPIRED && n.status == ST_OK) begin
        expired_log.push_back(n);
        expired_log_cycles.push_back(cyc);
      end
      else begin
        notice_by_action[int'(n.action)] = n;
        notice_cycle_by_action[int'(n.action)] = cyc;
        if (n.kind == OP_INSERT)
          insert_log.push_back(n);
      end
    end

    // lookup requests
    if (!ignoring && lkreq_valid && lkreq_ready === 1'b1) begin
      if (!first_lookup_shown)
        $display("DRAW first_lookup cycle %0d key %08h raddr %032h rport %04h context %0d", cyc, lookup_current.key,
                 lookup_current.raddr, lookup_current.rport, lookup_current.context_id);
      first_lookup_shown = 1;
      if (trace_draws)
        $display("TRACE %0d lookup key %08h raddr %032h rport %04h context %0d", cyc, lookup_current.key,
                 lookup_current.raddr, lookup_current.rport, lookup_current.context_id);
      model.lookup_accepted(lookup_current, cyc);
      lookup_accept_cycles.push_back(cyc);
      lookups_accepted++;
      lookup_held = 0;
    end
    if (outstanding() > peak_outstanding)
      peak_outstanding = outstanding();
    if (core_resetting) begin
      lookup_held = 0;
    end
    else if (!lookup_held && !lookups_paused && lookup_queue.size() > 0) begin
      lookup_current = lookup_queue.pop_front();
      lookup_held = 1;
    end
    lkreq_valid_next = lookup_held;
    lkreq_data_next = lookup_held ? pack_lookup(lookup_current) : '0;

    // commands
    if (!ignoring && cmd_valid && cmd_ready === 1'b1) begin
      if (!first_command_shown)
        $display("DRAW first_command cycle %0d %s", cyc, command_fields(command_current));
      first_command_shown = 1;
      if (trace_draws)
        $display("TRACE %0d command %s", cyc, command_fields(command_current));
      model.command_accepted(command_current, cyc);
      command_accept_cycle[int'(command_current.action)] = cyc;
      commands_accepted++;
      command_held = 0;
    end
    if (core_resetting) begin
      command_held = 0;
    end
    else if (!command_held && !commands_paused && command_queue.size() > 0) begin
      command_current = command_queue.pop_front();
      command_held = 1;
    end
    cmd_valid_next = command_held;
    cmd_data_next = command_held ? pack_command(command_current) : '0;

    // output readiness
    if (ntf_ready !== 1'b1)
      model.notice_stall_last = cyc;
    lkrsp_ready_next = !response_hold && rng.below(100) >= response_stall_percent;
    ntf_ready_next = !notice_hold && rng.below(100) >= notice_stall_percent;
  endtask

  // ------------------------------------------------------------------
  // register port
  // ------------------------------------------------------------------

  bit reg_resetting;
  longint reg_edges = 0;
  longint reg_quiet_from = -1;
  longint reg_quiet_until = -1;
  bit previous_ack;
  bit previous_req;
  logic [31:0] previous_rdata;

  always @(posedge reg_clk) begin
    reg_edges <= reg_edges + 1;
    if (reg_edges >= reg_quiet_from && reg_edges <= reg_quiet_until) begin
      if (reg_ack !== 1'b0 || reg_rdata !== 32'h0)
        fail($sformatf("reg_ack %b or reg_rdata %08h not cleared during a register-domain reset", reg_ack, reg_rdata));
    end
    else if (!reg_resetting && reg_rst_n && reg_edges > reg_quiet_until + 2) begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (reg_ack === 1'b1 && !previous_ack && !previous_req)
        fail("reg_ack rose without a request");
      if (reg_ack === 1'b0 && previous_ack && previous_req)
        fail("reg_ack fell while the request was held");
      if (reg_ack === 1'b1 && previous_ack && previous_req && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while acknowledged");
    end
    if (trace_draws && reg_rst_n !== traced_reg_reset) begin
      $display("TRACE %0d reg_rst_n %b", cyc, reg_rst_n);
      traced_reg_reset = reg_rst_n;
    end
    if (trace_draws && reg_req && !previous_req)
      $display("TRACE %0d register write %b address %02h wdata %08h", cyc, reg_write, reg_addr, reg_wdata);
    previous_ack = reg_ack === 1'b1;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  // one register access; the model checks what was read
  task automatic reg_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, input bit check = 1);
    longint requested;
    longint acknowledged;
    int waited;
    @(posedge reg_clk);
    reg_addr_next = address;
    reg_write_next = write;
    reg_wdata_next = write ? data : 32'(rng.next32());
    @(posedge reg_clk);
    reg_req_next = 1'b1;
    requested = cyc;
    if (write)
      model.register_write_started(address, data);
    if (write && address == R_TICK_PERIOD && !tick_period_shown) begin
      $display("DRAW tick_period %0d", data);
      tick_period_shown = 1;
    end
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3000);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the access to %02h", address));
    read_data = reg_rdata;
    acknowledged = cyc;
    reg_req_next = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 3000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck after the access to %02h", address));
    if (write) begin
      if (read_data != 0)
        fail($sformatf("reg_rdata %08h after a write to %02h", read_data, address));
      model.register_written(address, data, requested, acknowledged);
    end
    else if (check) begin
      model.check_register_read(address, read_data, requested, acknowledged, bist_mode, bist_done, bist_fail);
    end
  endtask

  task automatic reg_write_value(bit [7:0] address, bit [31:0] data);
    bit [31:0] ignored;
    reg_access(1, address, data, ignored);
  endtask

  task automatic reg_read_value(bit [7:0] address, output bit [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic reg_read_check(bit [7:0] address);
    bit [31:0] ignored;
    reg_access(0, address, 0, ignored);
  endtask

  // ------------------------------------------------------------------
  // resets and set-up
  // ------------------------------------------------------------------

  // reset lengths in edges of the reset's own clock, as the block samples them
  int core_low_edges = 0;
  int reg_low_edges = 0;
  int core_resets_applied = 0;
  int core_resets_at_minimum = 0;
  int reg_resets_applied = 0;
  int reg_resets_at_minimum = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_low_edges > 0) begin
      core_resets_applied++;
      if (core_low_edges == CORE_RESET_MIN)
        core_resets_at_minimum++;
      if (core_low_edges < CORE_RESET_MIN)
        fail($sformatf("core reset of %0d cycles applied, under the minimum", core_low_edges));
    end
    core_low_edges <= core_rst_n === 1'b1 ? 0 : core_low_edges + 1;
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b1 && reg_low_edges > 0) begin
      reg_resets_applied++;
      if (reg_low_edges == REG_RESET_MIN)
        reg_resets_at_minimum++;
      if (reg_low_edges < REG_RESET_MIN)
        fail($sformatf("register reset of %0d cycles applied, under the minimum", reg_low_edges));
    end
    reg_low_edges <= reg_rst_n === 1'b1 ? 0 : reg_low_edges + 1;
  end

  // core_rst_n low for exactly length edges, counted from time 0 when it is
  // already low; bist_mode may change only inside a core reset: a value of 0
  // or 1 is set there
  task automatic core_reset(int length = CORE_RESET_MIN, int bist = -1);
    @(posedge core_clk);
    core_resetting = 1;
    bist_done_seen = 0;
    lookup_queue.delete();
    command_queue.delete();
    core_rst_n_next = 1'b0;
    if (bist >= 0)
      bist_mode_next = bist[0];
    // two synchronizer flops, then the registered outputs
    ignore_until = cyc + 4;
    quiet_from = cyc + 4;
    quiet_until = NEVER;
    do
      @(posedge core_clk);
    while (core_low_edges + 1 < length);
    core_rst_n_next = 1'b1;
    quiet_until = cyc + INIT_CYCLES;
    model.reset();
    lookup_accept_cycles.delete();
    lookups_accepted = 0;
    lookups_answered = 0;
    previous_response_valid = 0;
    previous_notice_valid = 0;
    response_visible = -1;
    notice_by_action.delete();
    core_resetting = 0;
  endtask

  task automatic reg_reset(int length = REG_RESET_MIN);
    @(posedge reg_clk);
    reg_rst_n_next = 1'b0;
    reg_resetting = 1;
    reg_quiet_from = reg_edges + 4;
    reg_quiet_until = NEVER;
    do
      @(posedge reg_clk);
    while (reg_low_edges + 1 < length);
    reg_rst_n_next = 1'b1;
    reg_quiet_until = reg_edges + 1;
    reg_resetting = 0;
  endtask

  // both resets, then wait for the initialization sweep; at_minimum gives
  // each its minimum length counted from time 0
  task automatic power_on(bit at_minimum = 0);
    int core_length;
    int reg_length;
    // drawn in order, before the branches start
    core_length = at_minimum ? CORE_RESET_MIN : CORE_RESET_MIN + rng.below(8);
    reg_length = at_minimum ? REG_RESET_MIN : REG_RESET_MIN + rng.below(3);
    fork
      core_reset(core_length);
      reg_reset(reg_length);
    join
    wait_initialized();
  endtask

  task automatic wait_initialized();
    bit [31:0] status;
    while (cyc <= quiet_until)
      @(posedge core_clk);
    initialized = 1;
    reg_read_value(R_STATUS, status);
    if (!status[0])
      fail("STATUS.initialized clear after the sweep");
  endtask

  // tick period, seed and CTRL after a reset
  task automatic configure(bit [63:0] seed, int tick_period, bit [2:0] enables);
    reg_write_value(R_TICK_PERIOD, tick_period);
    reg_write_value(R_SEED_LO, seed[31:0]);
    reg_write_value(R_SEED_HI, seed[63:32]);
    reg_write_value(R_CTRL, {29'h0, enables});
  endtask

  // ------------------------------------------------------------------
  // traffic helpers
  // ------------------------------------------------------------------

  int action_next = 1;

  function automatic bit [15:0] new_action();
    action_next = (action_next + 1) % 65536;
    if (action_next == 0)
      action_next = 1;
    return 16'(action_next);
  endfunction

  function automatic command_t make_insert(bit [31:0] key, bit [127:0] raddr, int prefix, bit [15:0] rport,
                                           bit [15:0] pmask, int timeout, bit oneshot);
    command_t c;
    c.opcode = OP_INSERT;
    c.oneshot = oneshot;
    c.timeout = 13'(timeout);
    c.action = new_action();
    c.key = key;
    c.raddr = raddr;
    c.prefix = 8'(prefix);
    c.rport = rport;
    c.pmask = pmask;
    c.handle = '0;
    c.generation = '0;
    return c;
  endfunction

  function automatic command_t make_change(bit [1:0] opcode, int handle, bit [7:0] generation, bit [15:0] action,
                                           int timeout);
    command_t c;
    c.opcode = opcode;
    c.oneshot = rng.below(2);
    c.timeout = 13'(timeout);
    c.action = action;
    c.key = rng.next32();
    c.raddr = rng.next128();
    c.prefix = 8'(rng.below(256));
    c.rport = 16'(rng.next32());
    c.pmask = 16'(rng.next32());
    c.handle = 11'(handle);
    c.generation = generation;
    return c;
  endfunction

  function automatic lookup_t make_lookup(bit [31:0] key, bit [127:0] raddr, bit [15:0] rport);
    lookup_t q;
    q.key = key;
    q.raddr = raddr;
    q.rport = rport;
    q.context_id = 2'(rng.below(4));
    return q;
  endfunction

  // draws for a call's arguments are made one a statement, in the order of
  // the arguments, since simulators evaluate arguments in different orders
  function automatic bit [63:0] random_seed();
    bit [31:0] high;
    bit [31:0] low;
    high = rng.next32();
    low = rng.next32();
    return {high, low};
  endfunction

  // a lookup of the key from a random remote address and port
  function automatic lookup_t random_lookup(bit [31:0] key);
    bit [127:0] address;
    bit [15:0] port;
    address = rng.next128();
    port = 16'(rng.next32());
    return make_lookup(key, address, port);
  endfunction

  // an insert of the key with random remote fields
  function automatic command_t random_insert(bit [31:0] key, int timeout);
    bit [127:0] address;
    int prefix;
    bit [15:0] port;
    bit [15:0] mask;
    bit oneshot;
    address = rng.next128();
    prefix = rng.range(0, 128);
    port = 16'(rng.next32());
    mask = 16'(rng.next32());
    oneshot = rng.below(2);
    return make_insert(key, address, prefix, port, mask, timeout, oneshot);
  endfunction

  // an insert of the key at a random remote address, with port and mask 0
  function automatic command_t random_address_insert(bit [31:0] key, int prefix, int timeout, bit oneshot);
    bit [127:0] address;
    address = rng.next128();
    return make_insert(key, address, prefix, 16'h0, 16'h0, timeout, oneshot);
  endfunction

  function automatic command_t random_invalid();
    int handle;
    bit [7:0] generation;
    int timeout;
    handle = rng.below(2048);
    generation = 8'(rng.next32());
    timeout = rng.below(8192);
    return make_change(OP_INVALID, handle, generation, new_action(), timeout);
  endfunction

  // a delete of a random node of the lane, with a random generation
  function automatic command_t random_delete(int lane);
    int handle;
    bit [7:0] generation;
    handle = lane * LANE_NODES + rng.below(LANE_NODES);
    generation = 8'(rng.next32());
    return make_change(OP_DELETE, handle, generation, new_action(), 1);
  endfunction

  // Fisher-Yates, from the bench's generator: a queue's shuffle() draws from
  // the simulator's own
  function automatic void shuffle_nodes(ref exi_node nodes[$]);
    for (int i = nodes.size() - 1; i > 0; i--) begin
      int j;
      exi_node swapped;
      j = rng.below(i + 1);
      swapped = nodes[i];
      nodes[i] = nodes[j];
      nodes[j] = swapped;
    end
  endfunction

  task automatic send_command(command_t c);
    command_queue.push_back(c);
  endtask

  task automatic send_lookup(lookup_t q);
    lookup_queue.push_back(q);
  endtask

  // wait until every queued command has its notice
  task automatic wait_commands(int limit = 50000);
    int waited;
    waited = 0;
    while ((command_queue.size() > 0 || command_held || model.outstanding_commands() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d commands still without notice after %0d cycles", model.outstanding_commands() +
                     command_queue.size(), limit));
  endtask

  task automatic wait_lookups(int limit = 50000);
    int waited;
    waited = 0;
    while ((lookup_queue.size() > 0 || lookup_held || outstanding() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d lookups still without response after %0d cycles", outstanding() + lookup_queue.size(),
                     limit));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic settle();
    wait_commands();
    wait_lookups();
    wait_cycles(8);
    model.check_quiet(cyc);
  endtask

  // the same, with the wheel time read first so that overdue expiries show
  task automatic settle_timer();
    bit [31:0] data;
    wait_commands();
    wait_lookups();
    reg_access(0, R_WHEEL_TIME, 0, data);
    wait_cycles(8);
    model.check_quiet(cyc);
  endtask

  // every node still live whose due tick is near expires once; the run waits
  // for it, since backed-up ticks may carry it past the one-tick window
  task automatic final_expiries();
    exi_node due[$];
    bit [31:0] now;
    longint horizon;
    longint latest;
    longint limit;
    longint start;
    int left;
    if (!model.timer_on || !model.ctrl[2] || bist_mode || !initialized)
      return;
    settle();
    reg_read_value(R_WHEEL_TIME, now);
    horizon = 20000 / model.effective_period();
    model.due_nodes(longint'(now) + horizon, due);
    if (due.size() == 0)
      return;
    latest = now;
    foreach (due[i])
      if (due[i].due_hi > latest)
        latest = due[i].due_hi;
    limit = (latest - now + 4) * model.effective_period() * 3 + 4000;
    start = cyc;
    do begin
      wait_cycles(50);
      left = 0;
      foreach (due[i])
        if (due[i].term == TERM_NONE)
          left++;
    end while (left > 0 && cyc < start + limit);
    $display("end of run: %0d nodes due by wheel time %0d, waited %0d cycles, %0d left", due.size(), latest, cyc - start,
             left);
    foreach (due[i])
      if (due[i].term == TERM_NONE)
        fail($sformatf("no expired notice %0d cycles after wheel time %0d for %s", cyc - start, now, due[i].text()));
    settle_timer();
  endtask

  // the notice of the command with this action, after it has arrived
  task automatic notice_of(bit [15:0] action, output notice_t n);
    int waited;
    waited = 0;
    while (!notice_by_action.exists(int'(action)) && waited < 50000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!notice_by_action.exists(int'(action))) begin
      fail($sformatf("no notice for action %04h", action));
      n = '{default: 0};
    end
    else begin
      n = notice_by_action[int'(action)];
    end
  endtask

  // insert and wait for the notice
  task automatic insert_now(command_t c, output notice_t n);
    send_command(c);
    notice_of(c.action, n);
  endtask

  function automatic bit [31:0] key_in_lane(int lane);
    bit [31:0] k;
    do
      k = rng.next32();
    while (hash_lane(k, model.seed) != lane);
    return k;
  endfunction

  function automatic bit [31:0] key_in_bucket(int bucket);
    bit [31:0] k;
    do
      k = rng.next32();
    while (hash_bucket(k, model.seed) != bucket);
    return k;
  endfunction

  function automatic bit [127:0] other_top_byte(bit [127:0] a, bit [7:0] avoid1, bit [7:0] avoid2);
    bit [127:0] r;
    r = a;
    while (r[127:120] == avoid1 || r[127:120] == avoid2)
      r[127:120] = 8'(rng.next32());
    return r;
  endfunction

  // ------------------------------------------------------------------
  // chains of three: position 1 exact, position 2 by prefix, position 3
  // a wildcard, so a lookup can pick the depth of its match
  // ------------------------------------------------------------------

  typedef struct {
    bit [31:0] key;
    bit [127:0] address1;
    int prefix1;
    bit [15:0] port1;
    bit [15:0] mask1;
    bit [127:0] address2;
    int prefix2;
    bit [15:0] port2;
  } chain_t;

  function automatic chain_t make_chain(bit [31:0] key);
    chain_t ch;
    ch.key = key;
    ch.address1 = rng.next128();
    ch.prefix1 = rng.range(8, 128);
    ch.port1 = 16'(rng.next32());
    ch.mask1 = 16'(rng.next32()) | 16'h1;
    ch.address2 = rng.next128();
    while (ch.address2[127:120] == ch.address1[127:120])
      ch.address2[127:120] = 8'(rng.next32());
    ch.prefix2 = rng.range(8, 128);
    ch.port2 = 16'(rng.next32());
    return ch;
  endfunction

  // oldest first, so position 3 is inserted first
  task automatic send_chain(chain_t ch, int timeout, bit oneshot_first = 0);
    bit [127:0] address;
    // one draw a statement, since simulators evaluate a call's arguments in different orders
    address = rng.next128();
    send_command(make_insert(ch.key, address, 0, 16'(rng.next32()), 16'h0, timeout, 0));
    send_command(make_insert(ch.key, ch.address2, ch.prefix2, ch.port2, 16'hffff, timeout, 0));
    send_command(make_insert(ch.key, ch.address1, ch.prefix1, ch.port1, ch.mask1, timeout, oneshot_first));
  endtask

  function automatic bit [127:0] fill_below(bit [127:0] a, int prefix);
    bit [127:0] keep;
    if (prefix >= 128)
      return a;
    keep = prefix == 0 ? '0 : ~((128'd1 << (128 - prefix)) - 128'd1);
    return (a & keep) | (rng.next128() & ~keep);
  endfunction

  function automatic lookup_t chain_lookup(chain_t ch, int position);
    bit [127:0] a;
    bit [15:0] p;
    if (position == 1) begin
      a = fill_below(ch.address1, ch.prefix1);
      p = (ch.port1 & ch.mask1) | (16'(rng.next32()) & ~ch.mask1);
    end
    else if (position == 2) begin
      a = fill_below(ch.address2, ch.prefix2);
      p = ch.port2;
    end
    else begin
      a = other_top_byte(rng.next128(), ch.address1[127:120], ch.address2[127:120]);
      p = 16'(rng.next32());
    end
    return make_lookup(ch.key, a, p);
  endfunction

  function automatic lookup_t chain_lookup_any_depth(chain_t ch);
    int position;
    position = rng.range(1, 3);
    return chain_lookup(ch, position);
  endfunction

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------

  `include "exi_tb_tests.svh"
  `include "exi_tb_long_walks.svh"

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "hotkey": test_hotkey();
      "races": test_races();
      "races_timer": test_races_timer();
      "limits": test_limits();
      "hash": test_hash();
      "resets": test_resets();
      "mbist": test_mbist();
      "random": test_random();
      "commands": test_commands();
      "long_walks": test_long_walks();
      "long_walks_saturation": test_long_walks_saturation();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    int start;
    // core_rst_n is low from time 0, so outputs are ignored until the first reset task takes over;
    // a netlist starts from a random state and may show a valid before reset has acted
    core_resetting = 1;
    #(1.0);
    $display("test %s seed %0d core period %0.3f ns reg period %0.3f ns reg phase %0.3f ns", test_name, seed_arg,
             core_period, reg_period, reg_phase);
    // a run may name several tests, each from its own power-on, and several
    // seeds; a later seed seeds the generator as a run of its own would and
    // makes its clock phase draw, but the clocks keep the first seed's phase,
    // so its stimulus is not that of a run of its own
    for (int n = 0; n < seed_count; n++) begin
      if (n > 0) begin
        int phase_draw;
        seed_generator(seed_arg + n);
        phase_draw = rng.below(9000);
        $display("seed %0d of this run from cycle %0d", seed_arg + n, cyc);
      end
      start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          watchdog_start = cyc;
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end
    final_expiries();
    finish_bench();
  end

endmodule
