  // ------------------------------------------------------------------
  // long-walk count
  // ------------------------------------------------------------------

  // the latest core edge and its time
  longint walk_edge = -1;
  realtime walk_edge_time;

  always @(posedge core_clk) begin
    walk_edge = cyc;
    walk_edge_time = $realtime;
  end

  // the first core edge after time t: a core flop samples there what a
  // reg_clk flop took at t, since an edge at t itself still sees the old value
  function automatic longint core_edge_after(realtime t);
    longint elapsed;
    longint period;
    elapsed = longint'((t - walk_edge_time) * 1000.0);
    period = longint'(core_period * 1000.0);
    return walk_edge + elapsed / period + 1;
  endfunction

  // the interface gives no delay from a register write to a port, so the
  // core edge at which an access is carried out is bracketed through CTRL
  // bit 0, since lkreq_ready may be high only in a cycle in which the bit is
  // set: a write that clears it is carried out at or after the last edge at
  // which lkreq_ready is seen high, and one that sets it before the first.
  // An access is placed by its anchor, the first core edge after the reg_clk
  // edge that takes reg_req high; when the bounds meet, every access is
  // carried out walk_delay edges after its anchor
  int walk_delay = -1;
  int walk_delays[$];
  longint walk_anchor;
  bit walk_anchor_known;
  bit ready_watch;
  longint ready_first = -1;
  longint ready_last = -1;

  always @(posedge core_clk)
    if (ready_watch && lkreq_ready === 1'b1) begin
      if (ready_first < 0)
        ready_first = cyc;
      ready_last = cyc;
    end

  // one register access; at_edge takes its carry-out edge from walk_delay,
  // otherwise a LONG_WALKS read must be one that only one value can answer
  task automatic walk_access(input bit write, input bit [7:0] address, input bit [31:0] data,
                             output bit [31:0] read_data, input bit at_edge = 0);
    realtime first;
    realtime second;
    longint requested;
    longint acknowledged;
    longint carried;
    longint low;
    longint high;
    int waited;
    walk_anchor_known = 0;
    @(posedge reg_clk);
    first = $realtime;
    reg_addr_next = address;
    reg_write_next = write;
    reg_wdata_next = write ? data : 32'(rng.next32());
    @(posedge reg_clk);
    second = $realtime;
    reg_req_next = 1'b1;
    requested = cyc;
    walk_anchor = core_edge_after(second + (second - first));
    walk_anchor_known = 1;
    if (write)
      model.register_write_started(address, data);
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
      if (waited == 1 && core_edge_after($realtime) != walk_anchor)
        fail($sformatf("reg_clk edge at %0t is not at the predicted anchor %0d", $realtime, walk_anchor));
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
    carried = -1;
    if (at_edge) begin
      if (walk_delay < 0)
        fail($sformatf("access to %02h placed at an edge without a calibrated delay", address));
      else
        carried = walk_anchor + walk_delay;
      if (carried >= 0 && (carried < requested || carried > acknowledged))
        fail($sformatf("calibrated carry-out edge %0d outside the access %0d..%0d", carried, requested, acknowledged));
    end
    if (write) begin
      if (read_data != 0)
        fail($sformatf("reg_rdata %08h after a write to %02h", read_data, address));
      model.register_written(address, data, requested, acknowledged);
      if (address == R_LONG_WALKS && carried >= 0)
        model.long_walks_cleared(carried, carried);
    end
    else if (address == R_LONG_WALKS) begin
      if (carried >= 0) begin
        model.check_long_walks(read_data, carried, carried);
      end
      else begin
        model.long_walks_range(requested, acknowledged, low, high);
        if (low != high)
          fail($sformatf("LONG_WALKS read in %0d..%0d has %0d to %0d as answers: a long response moved during it",
                         requested, acknowledged, low, high));
        model.check_long_walks(read_data, requested, acknowledged);
      end
    end
    else begin
      model.check_register_read(address, read_data, requested, acknowledged, bist_mode, bist_done, bist_fail);
    end
  endtask

  task automatic walk_read(output bit [31:0] data);
    walk_access(0, R_LONG_WALKS, 0, data);
  endtask

  task automatic walk_clear();
    bit [31:0] ignored;
    walk_access(1, R_LONG_WALKS, rng.next32(), ignored);
  endtask

  function automatic string offset_text(int offset);
    if (offset == 0)
      return "";
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  task automatic walk_expect(string what, bit [31:0] expected);
    bit [31:0] data;
    walk_read(data);
    if (data != expected)
      fail($sformatf("%s: LONG_WALKS reads %0d, expected %0d", what, data, expected));
  endtask

  // a disable and an enable of lookups bound the carry-out delay
  task automatic walk_calibrate();
    localparam int READY_LAG = 1;
    bit [31:0] ignored;
    longint disable_anchor;
    longint enable_anchor;
    int low;
    int high;
    ready_first = -1;
    ready_last = -1;
    ready_watch = 1;
    walk_access(1, R_CTRL, model.ctrl & ~32'h1, ignored);
    ready_watch = 0;
    disable_anchor = walk_anchor;
    if (ready_first < 0 || ready_first > disable_anchor) begin
      fail("lkreq_ready not high before lookups were disabled");
      return;
    end
    // each ready follows its CTRL bit one core edge after the write is carried out (interface,
    // section North ports), so the carry-out edge is one before the edge at which the ready changes
    low = int'(ready_last - disable_anchor) - READY_LAG;
    wait_cycles(4);
    ready_first = -1;
    ready_watch = 1;
    walk_access(1, R_CTRL, model.ctrl | 32'h1, ignored);
    ready_watch = 0;
    enable_anchor = walk_anchor;
    if (ready_first <= enable_anchor) begin
      fail($sformatf("lkreq_ready high at %0d, before its enable could be carried out (anchor %0d)", ready_first,
                     enable_anchor));
      return;
    end
    high = int'(ready_first - 1 - enable_anchor) - READY_LAG;
    walk_delays.push_back(low);
    if (low != high) begin
      fail($sformatf("carry-out delay bracketed by lkreq_ready to %0d..%0d core edges after the anchor", low, high));
      walk_delay = -1;
    end
    else if (walk_delay >= 0 && low != walk_delay) begin
      fail($sformatf("carry-out delay %0d core edges after the anchor, %0d before", low, walk_delay));
      walk_delay = low;
    end
    else begin
      walk_delay = low;
    end
  endtask

  // keys with chains of exact nodes, one in each lane: a lookup with a random
  // remote address compares every node and misses
  bit [31:0] walk_keys[LANES];
  int walk_full_bucket = -1;

  task automatic walk_keys_install(int nodes);
    int handles[$];
    int generations[$];
    for (int lane = 0; lane < LANES; lane++)
      do
        walk_keys[lane] = key_in_lane(lane);
      while (hash_bucket(walk_keys[lane], model.seed) == walk_full_bucket);
    for (int i = 0; i < nodes; i++)
      for (int lane = 0; lane < LANES; lane++) begin
        bit [127:0] address;
        address = rng.next128();
        send_command(make_insert(walk_keys[lane], address, 128, 16'(rng.next32()), 16'hffff, 8191, 0));
      end
    wait_commands();
    for (int lane = 0; lane < LANES; lane++) begin
      model.live_handles(walk_keys[lane], handles, generations);
      if (handles.size() != nodes)
        fail($sformatf("key %08h holds %0d nodes after %0d inserts", walk_keys[lane], handles.size(), nodes));
    end
  endtask

  function automatic lookup_t walk_lookup();
    return random_lookup(walk_keys[rng.below(LANES)]);
  endfunction

  // responses are held; one of them transfers at core edge transfer_edge
  task automatic walk_transfer_at(longint transfer_edge);
    do
      @(negedge core_clk);
    while (cyc < transfer_edge - 1);
    if (cyc != transfer_edge - 1) begin
      fail($sformatf("transfer at %0d placed too late", transfer_edge));
      return;
    end
    response_hold = 0;
    @(negedge core_clk);
    response_hold = 1;
    @(negedge core_clk);
    if (model.long_last_edge != transfer_edge)
      fail($sformatf("no long response transferred at %0d", transfer_edge));
  endtask

  task automatic walk_transfer_soon();
    walk_transfer_at(cyc + 3);
  endtask

  // held responses, at least count of them long ones
  task automatic walk_hold(int count);
    response_hold = 1;
    for (int i = 0; i < count; i++)
      send_lookup(walk_lookup());
    while (lookup_queue.size() > 0 || lookup_held)
      @(posedge core_clk);
    wait_cycles(200);
  endtask

  // ------------------------------------------------------------------

  int walk_growth_bucket = -1;

  // one key grows to nine nodes; after each insert a miss and a match on the
  // oldest node compare every node, and a match on the newest compares one
  task automatic walk_chain_growth();
    bit [31:0] key;
    bit [127:0] oldest_address;
    bit [15:0] oldest_port;
    bit [127:0] newest_address;
    bit [15:0] newest_port;
    notice_t n;
    int expected;
    key = rng.next32();
    walk_growth_bucket = hash_bucket(key, model.seed);
    expected = 0;
    for (int nodes = 1; nodes <= 9; nodes++) begin
      newest_address = rng.next128();
      newest_port = 16'(rng.next32());
      insert_now(make_insert(key, newest_address, 128, newest_port, 16'hffff, 8191, 0), n);
      if (n.status != ST_OK)
        fail($sformatf("insert %0d of key %08h answered status %0d", nodes, key, n.status));
      if (nodes == 1) begin
        oldest_address = newest_address;
        oldest_port = newest_port;
      end
      send_lookup(random_lookup(key));
      send_lookup(make_lookup(key, oldest_address, oldest_port));
      send_lookup(make_lookup(key, newest_address, newest_port));
      settle();
      if (nodes >= LONG_WALK_DEPTH)
        expected += 2;
      walk_expect($sformatf("chain of %0d nodes", nodes), expected);
    end
  endtask

  // 100 keys of one master row: four are inserted, 96 refused row full,
  // and the lookups of all of them walk one node or none
  task automatic walk_row_flood();
    bit [31:0] keys[$];
    int bucket;
    int start;
    int refused;
    do
      bucket = rng.below(LANES * 256);
    while (bucket == walk_growth_bucket);
    walk_full_bucket = bucket;
    for (int i = 0; i < 100; i++)
      keys.push_back(key_in_bucket(bucket));
    walk_clear();
    walk_expect("cleared before the flood", 0);
    start = insert_log.size();
    foreach (keys[i])
      send_command(make_insert(keys[i], rng.next128(), 0, 16'h0, 16'h0, 8191, 0));
    wait_commands();
    refused = 0;
    for (int i = start; i < insert_log.size(); i++)
      if (insert_log[i].status == ST_ROW_FULL)
        refused++;
    if (refused != 96)
      fail($sformatf("100 keys of one row: %0d refused row full, 96 expected", refused));
    foreach (keys[i])
      send_lookup(random_lookup(keys[i]));
    settle();
    walk_expect("100 keys of one row", 0);
  endtask

  // more than 4,096 long responses: the count carries through bit 12
  task automatic walk_many();
    walk_clear();
    for (int i = 0; i < 4200; i++)
      lookup_queue.push_back(walk_lookup());
    settle();
    walk_expect("4,200 long responses", 4200);
  endtask

  // a clear with a long response transferring offset edges after the
  // clear's carry-out edge W: from W on it is counted, and before W it is
  // discarded, at W - 1 because it enters the count at W itself
  task automatic walk_clear_offset(int offset);
    bit [31:0] ignored;
    bit [31:0] count_before;
    walk_calibrate();
    walk_transfer_soon();
    walk_transfer_soon();
    walk_read(count_before);
    if (count_before == 0)
      fail($sformatf("LONG_WALKS reads 0 before the clear with a transfer at W%s", offset_text(offset)));
    if (walk_delay < 0)
      return;
    walk_anchor_known = 0;
    fork
      walk_access(1, R_LONG_WALKS, rng.next32(), ignored, 1);
      begin
        wait (walk_anchor_known);
        walk_transfer_at(walk_anchor + walk_delay + offset);
      end
    join
    walk_expect($sformatf("clear at W with a long transfer at W%s", offset_text(offset)), offset >= 0 ? 1 : 0);
  endtask

  // a read carried out at R with a long response transferring offset edges
  // from R: it is returned when it transferred at R - 2 or earlier
  task automatic walk_read_offset(int offset);
    bit [31:0] count_before;
    bit [31:0] data;
    walk_calibrate();
    walk_read(count_before);
    if (walk_delay < 0)
      return;
    walk_anchor_known = 0;
    fork
      walk_access(0, R_LONG_WALKS, 0, data, 1);
      begin
        wait (walk_anchor_known);
        walk_transfer_at(walk_anchor + walk_delay + offset);
      end
    join
    if (data != count_before + (offset <= -2 ? 1 : 0))
      fail($sformatf("read at R with a long transfer at R%s: %0d, expected %0d", offset_text(offset), data,
                     count_before + (offset <= -2 ? 1 : 0)));
    walk_expect($sformatf("after a read with a transfer at R%s", offset_text(offset)), count_before + 1);
  endtask

  // a clear held across a register-domain reset: carried out once, the
  // long responses of the reset transfer, and its second execution after
  // the reset discards them
  task automatic walk_clear_across_reset();
    longint released;
    longint acknowledged;
    bit [31:0] data;
    int waited;
    walk_transfer_soon();
    walk_transfer_soon();
    walk_read(data);
    if (data == 0)
      fail("LONG_WALKS reads 0 before the clear held across a register reset");
    @(posedge reg_clk);
    reg_addr_next = R_LONG_WALKS;
    reg_write_next = 1'b1;
    reg_wdata_next = rng.next32();
    @(posedge reg_clk);
    reg_req_next = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3000);
    if (reg_ack !== 1'b1)
      fail("no reg_ack for the clear before the register reset");
    fork
      reg_reset();
      begin
        walk_transfer_soon();
        walk_transfer_soon();
        walk_transfer_soon();
      end
    join
    released = cyc;
    if (model.long_last_edge >= released)
      fail("long responses of the register reset transferred after its release");
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3000);
    if (reg_ack !== 1'b1)
      fail("no reg_ack for the clear carried out again after the register reset");
    data = reg_rdata;
    acknowledged = cyc;
    reg_req_next = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 3000);
    if (data != 0)
      fail($sformatf("reg_rdata %08h after the clear carried out again", data));
    model.register_written(R_LONG_WALKS, 0, released, acknowledged);
    walk_expect("clear carried out again after a register reset", 0);
    walk_transfer_soon();
    walk_expect("one long response after the clear carried out again", 1);
  endtask

  // an access to LONG_WALKS whose fields are set during a reset (which 0
  // core, 1 register) and whose request rises offset reg_clk edges after
  // the release
  task automatic walk_access_after_reset(int which, bit write, int offset);
    longint requested;
    longint acknowledged;
    bit [31:0] got;
    bit [31:0] count_before;
    int waited;
    string access;
    string domain;
    string what;
    access = write ? string'("write") : string'("read");
    domain = which == 0 ? string'("core") : string'("register");
    what = $sformatf("%s of LONG_WALKS %0d reg_clk cycles after a %s reset", access, offset, domain);
    walk_read(count_before);
    if (count_before == 0)
      fail($sformatf("%s: the count is 0 before the reset", what));
    @(posedge reg_clk);
    reg_addr_next = R_LONG_WALKS;
    reg_write_next = write;
    reg_wdata_next = rng.next32();
    if (which == 0) begin
      core_reset();
      @(posedge reg_clk);
    end
    else begin
      reg_reset();
    end
    repeat (offset) @(posedge reg_clk);
    reg_req_next = 1'b1;
    requested = cyc;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 3000);
    if (reg_ack !== 1'b1)
      fail($sformatf("%s: no reg_ack", what));
    got = reg_rdata;
    acknowledged = cyc;
    reg_req_next = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 3000);
    if (which == 0)
      wait_initialized();
    if (write) begin
      if (got != 0)
        fail($sformatf("%s: reg_rdata %08h", what, got));
      model.register_written(R_LONG_WALKS, got, requested, acknowledged);
    end
    else begin
      if (got != (which == 0 ? 0 : count_before))
        fail($sformatf("%s: %0d, expected %0d", what, got, which == 0 ? 0 : count_before));
      model.check_long_walks(got, requested, acknowledged);
    end
    walk_expect($sformatf("after the %s", what), which == 0 || write ? 0 : count_before);
  endtask

  // after a core reset the configuration and long keys again, then a few
  // long responses
  task automatic walk_restart();
    if (model.ctrl[0] == 0) begin
      walk_full_bucket = -1;
      configure(random_seed(), TICK_PERIOD_RESET, 3'b111);
      walk_keys_install(8);
    end
    for (int i = 0; i < 5; i++)
      send_lookup(walk_lookup());
    settle();
  endtask

  task automatic test_long_walks();
    bit [31:0] data;
    int cycles;
    watchdog_cycles = 150000;
    power_on();
    walk_expect("after power-on", 0);
    configure(random_seed(), TICK_PERIOD_RESET, 3'b111);
    walk_chain_growth();
    walk_row_flood();
    walk_keys_install(8);
    walk_many();

    // clears and reads placed at core edges
    walk_hold(28);
    for (int offset = -3; offset <= 1; offset++)
      walk_clear_offset(offset);
    for (int offset = -3; offset <= 0; offset++)
      walk_read_offset(offset);
    walk_clear_across_reset();
    $display("carry-out delay from the anchor, by calibration: %p", walk_delays);
    response_hold = 0;
    settle();

    // register reset alone in mid-traffic, with a read in flight
    response_stall_percent = 30;
    for (int i = 0; i < 400; i++)
      if (i % 3 == 0) begin
        bit [31:0] key;
        key = rng.next32();
        lookup_queue.push_back(make_lookup(key, rng.next128(), 16'h0));
      end
      else begin
        lookup_queue.push_back(walk_lookup());
      end
    wait_cycles(100 + rng.below(100));
    fork
      reg_access(0, R_LONG_WALKS, 0, data);
      begin
        wait_cycles(rng.below(40));
        if (lookup_queue.size() == 0)
          fail("register reset after the traffic had ended");
        reg_reset();
      end
    join
    wait_lookups();
    response_stall_percent = 0;
    settle();
    walk_expect("register reset in mid-traffic", 32'(model.long_walks_value(model.long_clear_upto, cyc)));

    // accesses from the first reg_clk cycle after a register reset
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset < 2; offset++) begin
        walk_restart();
        walk_access_after_reset(1, write, offset);
      end

    // core reset alone in mid-traffic
    walk_restart();
    response_stall_percent = 20;
    for (int i = 0; i < 300; i++)
      lookup_queue.push_back(walk_lookup());
    wait_cycles(50 + rng.below(150));
    if (lookup_queue.size() == 0)
      fail("core reset after the traffic had ended");
    core_reset();
    response_stall_percent = 0;
    wait_initialized();
    walk_expect("core reset in mid-traffic", 0);

    // accesses from the first reg_clk cycle after a core reset, and about
    // the end of initialization
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= INIT_CYCLES / 8; offset += INIT_CYCLES / 8) begin
        walk_restart();
        walk_access_after_reset(0, write, offset);
      end

    // MBIST: a core reset into it clears the count, and no lookup transfers
    walk_restart();
    run_march(-1, cycles);
    for (int i = 0; i < 8; i++)
      send_lookup(walk_lookup());
    wait_cycles(100);
    walk_expect("in MBIST after a March", 0);
    walk_clear();
    walk_expect("in MBIST after a clear", 0);
    core_reset(CORE_RESET_MIN, 0);
    wait_initialized();
    walk_expect("after leaving MBIST", 0);
    walk_restart();
    walk_expect("lookups after leaving MBIST", 5);
  endtask

  // ------------------------------------------------------------------
  // saturation
  // ------------------------------------------------------------------

  localparam bit [31:0] WALK_ALL_ONES = 32'hffff_ffff;

  // no port can preset the count and 2^32 long responses are out of reach,
  // so a top around this bench (exi_saturation_tb) sets the count register
  // on request. The sign-off bench may not reach inside the design, and its
  // runs leave this test out
  bit walk_setter;
  bit [31:0] walk_set_value;
  event walk_set_request;

  task automatic walk_set(bit [31:0] value);
    @(negedge core_clk);
    walk_set_value = value;
    -> walk_set_request;
    model.long_walks_set(cyc - 1, value);
  endtask

  task automatic walk_long(int count);
    for (int i = 0; i < count; i++)
      send_lookup(walk_lookup());
    settle();
  endtask

  task automatic test_long_walks_saturation();
    int reads;
    if (!walk_setter) begin
      fail("long_walks_saturation runs only under exi_saturation_tb, which sets the count");
      return;
    end
    power_on();
    configure(random_seed(), TICK_PERIOD_RESET, 3'b111);
    walk_full_bucket = -1;
    walk_keys_install(8);

    // up to all ones
    walk_set(WALK_ALL_ONES - 5);
    walk_expect("set 5 below all ones", WALK_ALL_ONES - 5);
    walk_long(3);
    walk_expect("3 long responses after the setting", WALK_ALL_ONES - 2);
    walk_long(2);
    walk_expect("5 long responses after the setting", WALK_ALL_ONES);

    // past all ones, read while long responses transfer
    walk_long(1);
    walk_expect("one long response at all ones", WALK_ALL_ONES);
    response_stall_percent = 20;
    for (int i = 0; i < 300; i++)
      lookup_queue.push_back(walk_lookup());
    reads = 0;
    while (lookup_queue.size() > 0) begin
      walk_expect($sformatf("read %0d during 300 long responses at all ones", reads), WALK_ALL_ONES);
      reads++;
    end
    wait_lookups();
    response_stall_percent = 0;
    settle();
    $display("%0d reads of LONG_WALKS during the long responses at all ones", reads);
    if (reads < 2)
      fail($sformatf("%0d reads during the long responses at all ones", reads));
    walk_expect("300 long responses at all ones", WALK_ALL_ONES);

    // a write clears it, and counting starts again
    walk_clear();
    walk_expect("cleared at all ones", 0);
    walk_long(2);
    walk_expect("2 long responses after the clear", 2);

    // a core reset clears it too
    walk_set(WALK_ALL_ONES - 1);
    walk_long(4);
    walk_expect("4 long responses from 1 below all ones", WALK_ALL_ONES);
    core_reset();
    wait_initialized();
    walk_expect("core reset at all ones", 0);
  endtask
