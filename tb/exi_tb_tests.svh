  // ------------------------------------------------------------------
  // workload: a lookup offered every cycle over keys of every lane
  // ------------------------------------------------------------------

  task automatic install_chains(int count, int timeout, ref chain_t chains[$]);
    bit [31:0] used[bit [31:0]];
    chain_t candidates[$];
    int handles[$];
    int generations[$];
    chains.delete();
    while (chains.size() < count) begin
      candidates.delete();
      while (candidates.size() + chains.size() < count) begin
        bit [31:0] k;
        k = rng.next32();
        if (used.exists(k))
          continue;
        used[k] = 1;
        candidates.push_back(make_chain(k));
        send_chain(candidates[$], timeout);
      end
      wait_commands();
      foreach (candidates[i]) begin
        model.live_handles(candidates[i].key, handles, generations);
        if (handles.size() == 3)
          chains.push_back(candidates[i]);
      end
    end
  endtask

  // nine nodes for each key, all at one remote address, exact on address
  // and port; remote ports 1 to 9 are inserted in turn, so port p matches at
  // depth 10 - p
  typedef struct {
    bit [31:0] key;
    bit [127:0] address;
  } deep_key_t;

  localparam int DEEP_NODES = 9;

  task automatic install_deep_keys(int per_lane, ref deep_key_t keys[$]);
    int in_bucket[int];
    bit [31:0] used[bit [31:0]];
    int handles[$];
    int generations[$];
    keys.delete();
    for (int lane = 0; lane < LANES; lane++)
      for (int i = 0; i < per_lane; i++) begin
        deep_key_t k;
        int bucket;
        do begin
          k.key = key_in_lane(lane);
          bucket = hash_bucket(k.key, model.seed);
        end while (used.exists(k.key) || (in_bucket.exists(bucket) && in_bucket[bucket] >= ROW_WAYS));
        used[k.key] = 1;
        in_bucket[bucket] = in_bucket.exists(bucket) ? in_bucket[bucket] + 1 : 1;
        k.address = rng.next128();
        keys.push_back(k);
      end
    for (int port = 1; port <= DEEP_NODES; port++)
      foreach (keys[i])
        send_command(make_insert(keys[i].key, keys[i].address, 128, 16'(port), 16'hffff, 8191, 0));
    wait_commands();
    foreach (keys[i]) begin
      model.live_handles(keys[i].key, handles, generations);
      if (handles.size() != DEEP_NODES)
        fail($sformatf("key %08h holds %0d nodes after %0d inserts", keys[i].key, handles.size(), DEEP_NODES));
    end
  endtask

  function automatic lookup_t deep_lookup(deep_key_t k, int depth);
    return make_lookup(k.key, k.address, 16'(DEEP_NODES + 1 - depth));
  endfunction

  // depth 1, then one node deeper with probability 1/2 at each step
  function automatic int geometric_depth();
    int depth;
    depth = 1;
    while (depth < DEEP_NODES && rng.below(2) == 1)
      depth++;
    return depth;
  endfunction

  // 7 in 8 at depth 1, 1 in 8 at depth 9
  function automatic int bimodal_depth();
    return rng.below(8) == 0 ? DEEP_NODES : 1;
  endfunction

  // lookups accepted per 1,000 cycles over a steady window after a warm-up
  // of 500; the offered lookups must outlast the window
  task automatic measure_rate(string mix, int window, output int rate, output int peak);
    longint first;
    longint counted;
    first = lookups_accepted;
    while (lookups_accepted < first + 500)
      @(posedge core_clk);
    counted = lookups_accepted;
    peak_outstanding = 0;
    wait_cycles(window);
    counted = lookups_accepted - counted;
    rate = int'(counted * 1000 / window);
    peak = peak_outstanding;
    if (lookup_queue.size() == 0)
      fail($sformatf("the %s mix ran out of lookups inside its window", mix));
    lookup_queue.delete();
    $display("FIGURE lookups_per_kcycle_%s %0d", mix, rate);
  endtask

  // the sustained rate in three mixes with a mean walk of two nodes, keys
  // spread over the four lanes and a lookup offered in every cycle: chains
  // of three with the match at depth 1 to 3, and nine nodes a key with the
  // match at a geometric depth and at depth 1 or 9
  task automatic test_workload();
    chain_t chains[$];
    deep_key_t keys[$];
    string mixes[3];
    int rates[3];
    int peaks[3];
    int offered_depth;
    int lowest;
    int peak;
    watchdog_cycles = 150000;
    mixes = '{"uniform", "geometric", "bimodal"};

    // chains of three
    power_on();
    configure(random_seed(), TICK_PERIOD_RESET, 3'b111);
    install_chains(256, 8191, chains);
    wait_cycles(50);
    for (int i = 0; i < 12000; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    measure_rate(mixes[0], 10000, rates[0], peaks[0]);
    quiet_count_check("after the uniform mix");
    reg_read_check(R_STATUS);

    // nine nodes a key, 12 keys a lane, timer off
    power_on();
    configure(random_seed(), TICK_PERIOD_RESET, 3'b011);
    install_deep_keys(12, keys);
    wait_cycles(50);
    for (int mix = 1; mix < 3; mix++) begin
      offered_depth = 0;
      for (int i = 0; i < 8000; i++) begin
        int pick;
        int depth;
        pick = rng.below(keys.size());
        depth = mix == 1 ? geometric_depth() : bimodal_depth();
        offered_depth += depth;
        lookup_queue.push_back(deep_lookup(keys[pick], depth));
      end
      $display("%s mix: 8000 lookups offered over %0d keys, mean depth %0.3f", mixes[mix], keys.size(),
               real'(offered_depth) / 8000.0);
      measure_rate(mixes[mix], 6000, rates[mix], peaks[mix]);
      quiet_count_check($sformatf("after the %s mix", mixes[mix]));
    end
    reg_read_check(R_STATUS);

    lowest = rates[0];
    peak = peaks[0];
    foreach (rates[mix]) begin
      if (rates[mix] < lowest)
        lowest = rates[mix];
      if (peaks[mix] > peak)
        peak = peaks[mix];
      $display("%s mix: %0d lookups per 1,000 cycles, peak %0d outstanding", mixes[mix], rates[mix], peaks[mix]);
    end
    $display("FIGURE lookups_per_kcycle %0d", lowest);
    $display("FIGURE peak_reorder %0d", peak);
    foreach (rates[mix])
      if (rates[mix] < 990) begin
        fail($sformatf("%s mix: %0d lookups per 1,000 cycles over the steady window, at least 990 promised", mixes[mix],
                       rates[mix]));
        rate_shortfall = {rate_shortfall, $sformatf(" %s %0d", mixes[mix], rates[mix])};
      end
  endtask

  // nothing in flight, no node due, and every ended node past the bound of
  // its count, so LIVE_COUNT must equal the model's count exactly
  task automatic quiet_count_check(string where);
    bit [31:0] count;
    settle();
    wait_until(model.count_settled());
    model.expect_quiet = 1;
    model.quiet_where = where;
    reg_read_value(R_LIVE_COUNT, count);
    $display("quiet point %s at cycle %0d: LIVE_COUNT %0d, longest chain %0d, count bound %0d cycles at F = 0, F up to %0d",
             where, cyc, count, model.longest_chain, model.consumption_bound(BOUND_COUNT, 0), model.most_further);
  endtask

  // ------------------------------------------------------------------
  // latency without contention
  // ------------------------------------------------------------------

  task automatic single_lookup(lookup_t q, output int latency);
    latencies.delete();
    send_lookup(q);
    wait_lookups();
    wait_cycles(4);
    latency = latencies.size() > 0 ? latencies[0] : 999;
  endtask

  task automatic test_latency();
    chain_t chains[$];
    int latency[4][4];
    int first_node;
    int per_node;
    int l;
    watchdog_cycles = 40000;
    power_on();
    configure(random_seed(), TICK_PERIOD_RESET, 3'b111);
    for (int lane = 0; lane < LANES; lane++) begin
      chains.push_back(make_chain(key_in_lane(lane)));
      send_chain(chains[lane], 8191);
    end
    wait_commands();
    wait_cycles(100);
    first_node = 0;
    per_node = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 1; position <= 3; position++) begin
        latency[lane][position] = 0;
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          single_lookup(chain_lookup(chains[lane], position), l);
          if (l > latency[lane][position])
            latency[lane][position] = l;
        end
      end
      $display("lane %0d latency at depth 1, 2, 3: %0d %0d %0d", lane, latency[lane][1], latency[lane][2],
               latency[lane][3]);
      if (latency[lane][1] > first_node)
        first_node = latency[lane][1];
      if (latency[lane][2] - latency[lane][1] > per_node)
        per_node = latency[lane][2] - latency[lane][1];
      if (latency[lane][3] - latency[lane][2] > per_node)
        per_node = latency[lane][3] - latency[lane][2];
    end

    // misses: no chain, and a chain with no match
    single_lookup(random_lookup(rng.next32()), l);
    $display("latency of a miss without chain %0d", l);

    // in each lane every context decides a hit and then a lookup with no chain
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < WALK_CONTEXTS; i++)
        send_lookup(chain_lookup(chains[lane], 1 + i % 3));
      for (int i = 0; i < WALK_CONTEXTS; i++)
        send_lookup(random_lookup(key_in_lane(lane)));
      wait_lookups();
    end
    $display("FIGURE latency_first_node %0d", first_node);
    $display("FIGURE latency_per_node %0d", per_node);
    if (first_node > 13)
      fail($sformatf("latency to a decision at the first node %0d, at most 13 promised", first_node));
    if (per_node > 3)
      fail($sformatf("latency per further node %0d, at most 3 promised", per_node));
    settle();
  endtask

  // ------------------------------------------------------------------
  // one hot key
  // ------------------------------------------------------------------

  task automatic test_hotkey();
    chain_t chains[$];
    longint first;
    longint counted;
    int rate;
    int promised;
    int window;
    watchdog_cycles = 90000;
    window = 2000;
    power_on();
    configure(random_seed(), TICK_PERIOD_RESET, 3'b111);
    install_chains(1, 8191, chains);
    wait_cycles(50);
    for (int depth = 1; depth <= 3; depth++) begin
      for (int i = 0; i < window + 1500; i++)
        lookup_queue.push_back(chain_lookup(chains[0], depth));
      first = lookups_accepted;
      while (lookups_accepted < first + 200)
        @(posedge core_clk);
      counted = lookups_accepted;
      wait_cycles(window);
      counted = lookups_accepted - counted;
      rate = int'(counted * 1000 / window);
      promised = 1000 * WALK_CONTEXTS / (7 + 3 * (depth - 1));
      $display("one key, match at depth %0d: %0d lookups per 1,000 cycles (promised %0d)", depth, rate, promised);
      if (depth == 2)
        $display("FIGURE hotkey_lookups_per_kcycle %0d", rate);
      if (rate < promised - 2)
        fail($sformatf("one key at depth %0d: %0d lookups per 1,000 cycles, %0d promised", depth, rate, promised));
      lookup_queue.delete();
      wait_lookups();
    end
    settle();

    // each lane: lookups in every cycle on two keys while commands on the
    // same keys and lane take the lane's locks and master port
    for (int lane = 0; lane < LANES; lane++) begin
      chain_t hot[2];
      int handles[$];
      int generations[$];
      hot[0] = make_chain(key_in_lane(lane));
      hot[1] = make_chain(key_in_lane(lane));
      send_chain(hot[0], 8191, 1);
      send_chain(hot[1], 8191);
      wait_commands();
      for (int step = 0; step < 1200; step++) begin
        @(negedge core_clk);
        if (lookup_queue.size() < 4)
          lookup_queue.push_back(chain_lookup_any_depth(hot[rng.below(2)]));
        if (command_queue.size() == 0 && rng.below(100) < 20) begin
          chain_t ch;
          ch = hot[rng.below(2)];
          model.live_handles(ch.key, handles, generations);
          case (rng.below(4))
            0: send_command(random_insert(ch.key, 8191));
            1: send_command(random_address_insert(key_in_lane(lane), 0, 8191, 0));
            2: if (handles.size() > 3) begin
                 int pick;
                 pick = rng.below(handles.size() - 3);
                 send_command(make_change(OP_DELETE, handles[pick], 8'(generations[pick]),
                                          model.node_of(handles[pick]).action, 1));
               end
            default: if (handles.size() > 0) begin
                 int pick;
                 pick = rng.below(handles.size());
                 send_command(make_change(OP_REFRESH, handles[pick], 8'(generations[pick]),
                                          model.node_of(handles[pick]).action, 8191));
               end
          endcase
        end
      end
      quiet_count_check($sformatf("after the two hot keys of lane %0d", lane));
    end

    // each lane: lookups in every cycle on four keys while the engine works
    // on other keys of the lane, so dispatches meet its master accesses
    for (int lane = 0; lane < LANES; lane++) begin
      chain_t busy[4];
      notice_t others[$];
      int start;
      for (int i = 0; i < 4; i++) begin
        busy[i] = make_chain(key_in_lane(lane));
        send_chain(busy[i], 8191);
      end
      wait_commands();
      start = insert_log.size();
      for (int step = 0; step < 1000; step++) begin
        @(negedge core_clk);
        if (lookup_queue.size() < 4)
          lookup_queue.push_back(chain_lookup_any_depth(busy[rng.below(4)]));
        for (int i = start; i < insert_log.size(); i++)
          if (insert_log[i].status == ST_OK)
            others.push_back(insert_log[i]);
        start = insert_log.size();
        if (command_queue.size() < 2) begin
          if (others.size() > 0 && rng.below(2) == 0) begin
            notice_t n;
            n = others.pop_front();
            send_command(make_change(OP_DELETE, n.handle, n.info[7:0], n.action, 1));
          end
          else begin
            send_command(random_address_insert(key_in_lane(lane), 0, 8191, 0));
          end
        end
      end
      settle();
    end

    // each lane: bursts of lookups in every cycle on sixteen keys of the
    // lane, matches at depths 1 to 3 and keys with no chain mixed, so that
    // both banks decide in the same cycle and results wait for the output
    for (int lane = 0; lane < LANES; lane++) begin
      chain_t many[16];
      for (int i = 0; i < 16; i++) begin
        many[i] = make_chain(key_in_lane(lane));
        send_chain(many[i], 8191);
      end
      wait_commands();
      for (int burst = 0; burst < 150; burst++) begin
        int length;
        length = rng.range(4, 24);
        for (int i = 0; i < length; i++) begin
          if (rng.below(8) == 0)
            lookup_queue.push_back(random_lookup(key_in_lane(lane)));
          else
            lookup_queue.push_back(chain_lookup_any_depth(many[rng.below(16)]));
        end
        if (burst % 2 == 1)
          for (int i = 0; i < 3; i++)
            send_command(random_address_insert(key_in_lane(lane), 0, 8191, 0));
        while (lookup_queue.size() > 0)
          @(negedge core_clk);
        wait_cycles(rng.below(12));
      end
      wait_lookups();
      settle();
    end

    for (int lane = 0; lane < LANES; lane++)
      dispatch_against_engine(lane);
  endtask

  // eight lookups offered back to back 0 to 11 cycles after an insert into the
  // lane and after its delete, with keys that have no chain among them, so that
  // contexts free early and are taken again and each walk context of the lane
  // waits for the master bank behind an older context that waits too
  task automatic dispatch_against_engine(int lane);
    chain_t near[8];
    int errors_before;
    for (int i = 0; i < 8; i++) begin
      near[i] = make_chain(key_in_lane(lane));
      send_chain(near[i], 8191);
    end
    wait_commands();
    errors_before = bench_errors;
    for (int offset = 0; offset < 12; offset++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        command_t c;
        notice_t n;
        c = random_address_insert(key_in_lane(lane), 0, 8191, 0);
        for (int step = 0; step < 2; step++) begin
          @(negedge core_clk);
          send_command(c);
          repeat (offset) @(negedge core_clk);
          for (int i = 0; i < 8; i++)
            if (pattern[i % 2])
              send_lookup(chain_lookup(near[i], 1 + (offset + i) % 3));
            else
              send_lookup(random_lookup(key_in_lane(lane)));
          wait_lookups(1000);
          wait_commands(1000);
          if (bench_errors > errors_before) begin
            fail($sformatf("lane %0d: eight lookups %0d cycles after a command, pattern %0d", lane, offset, pattern));
            return;
          end
          notice_of(c.action, n);
          if (n.status != ST_OK)
            break;
          c = make_change(OP_DELETE, n.handle, n.info[7:0], n.action, 1);
        end
      end
    settle();
  endtask

  // ------------------------------------------------------------------
  // ticks of 512 cycles: the one-tick expiry window, and the protocol
  // models' counterexamples 1 to 4
  // ------------------------------------------------------------------

  // commands accepted from edge_base on see wheel time tick_base
  longint edge_base;
  longint tick_base;
  int long_period = 512;
  int window_misses;

  function automatic longint tick_at(longint cycle);
    longint d;
    d = cycle - edge_base;
    if (d >= 0)
      return tick_base + d / long_period;
    return tick_base - (-d + long_period - 1) / long_period;
  endfunction

  function automatic longint edge_of(longint tick);
    return edge_base + (tick - tick_base) * long_period;
  endfunction

  // the first edge at least margin cycles ahead
  function automatic longint next_edge(int margin);
    longint e;
    e = edge_of(tick_at(cyc) + 1);
    while (e < cyc + margin)
      e += long_period;
    return e;
  endfunction

  task automatic wait_until(longint cycle);
    while (cyc < cycle)
      @(posedge core_clk);
  endtask

  // invalid commands over a period show where the wheel time steps; a
  // backlog of ticks from a shorter period drains first
  task automatic find_tick_edge();
    bit [15:0] actions[$];
    longint steps[$];
    longint previous;
    longint start;
    bit found;
    found = 0;
    for (int attempt = 0; attempt < 8 && !found; attempt++) begin
      actions.delete();
      steps.delete();
      start = cyc;
      while (cyc < start + long_period + 24) begin
        if (command_queue.size() == 0) begin
          command_t c;
          c = make_change(OP_INVALID, 0, 0, new_action(), 1);
          actions.push_back(c.action);
          send_command(c);
        end
        @(posedge core_clk);
      end
      wait_commands();
      previous = -1;
      foreach (actions[i]) begin
        notice_t n;
        n = notice_by_action[int'(actions[i])];
        if (previous >= 0 && n.info != previous) begin
          steps.push_back(command_accept_cycle[int'(actions[i])]);
          edge_base = command_accept_cycle[int'(actions[i])];
          tick_base = n.info;
        end
        previous = n.info;
      end
      found = steps.size() == 1 ||
              (steps.size() == 2 && steps[1] - steps[0] >= long_period - 8 && steps[1] - steps[0] <= long_period + 8);
    end
    if (!found) begin
      fail($sformatf("the wheel time did not step once a period of %0d cycles", long_period));
      edge_base = cyc;
      tick_base = 0;
    end
  endtask

  // the expired notice of a node, or -1
  function automatic longint expired_time(bit [10:0] handle, bit [15:0] action, longint after);
    for (int i = expired_log.size() - 1; i >= 0; i--)
      if (expired_log[i].handle == handle && expired_log[i].action == action && expired_log_cycles[i] > after)
        return longint'(expired_log[i].info);
    return -1;
  endfunction

  // a node inserted or refreshed with timeout n by the command with this
  // action expires between wheel times t + n and t + n + 1, t being the
  // wheel time between the command's acceptance and its notice
  task automatic check_window(string what, bit [10:0] handle, bit [15:0] action, int timeout, bit late_allowed = 0);
    longint accepted;
    longint answered;
    longint seen;
    longint low;
    longint high;
    accepted = command_accept_cycle[int'(action)];
    answered = notice_cycle_by_action[int'(action)];
    low = tick_at(accepted - 4) + timeout;
    high = tick_at(answered + 4) + timeout + 1;
    seen = expired_time(handle, action, accepted);
    if (seen < 0)
      fail($sformatf("%s: node %0d accepted at %0d never expired", what, handle, accepted));
    else if (seen < low || (seen > high && !late_allowed)) begin
      fail($sformatf("%s: node %0d accepted at %0d (wheel time %0d) expired at wheel time %0d, window %0d..%0d", what,
                     handle, accepted, tick_at(accepted), seen, low, high));
      window_misses++;
    end
  endtask

  // counterexample 2 and the second review's late link: an insert and a
  // refresh with timeout 1 accepted in each cycle from 30 before a tick to 5
  // after it
  task automatic links_around_tick();
    bit [31:0] keys[LANES];
    bit [15:0] actions[$];
    bit [10:0] handles[$];
    int spread[4];
    for (int l = 0; l < LANES; l++)
      keys[l] = key_in_lane(l);
    for (int offset = -30; offset <= 5; offset++) begin
      longint tick_edge;
      notice_t target;
      notice_t node;
      command_t c;
      int a;
      int b;
      a = (offset + 30) % LANES;
      b = (a + 1 + (offset + 30) / LANES) % LANES;
      if (b == a)
        b = (a + 1) % LANES;
      insert_now(make_insert(keys[b], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0), target);
      tick_edge = next_edge(60);
      wait_until(tick_edge + offset - 2);
      @(negedge core_clk);
      c = random_insert(keys[a], 1);
      send_command(c);
      actions.push_back(c.action);
      @(negedge core_clk);
      send_command(make_change(OP_REFRESH, target.handle, target.info[7:0], target.action, 1));
      actions.push_back(target.action);
      handles.push_back(target.handle);
      notice_of(c.action, node);
      handles.insert(handles.size() - 1, node.handle);
    end
    wait_commands();
    wait_cycles(3 * long_period);
    settle_timer();
    spread = '{0, 0, 0, 0};
    foreach (actions[i]) begin
      longint seen;
      check_window("link around a tick", handles[i], actions[i], 1);
      seen = expired_time(handles[i], actions[i], command_accept_cycle[int'(actions[i])]);
      if (seen >= 0) begin
        longint late;
        late = seen - tick_at(command_accept_cycle[int'(actions[i])]);
        spread[late < 0 ? 0 : late > 3 ? 3 : late]++;
      end
    end
    $display("links around a tick: expired 1, 2, 3 or more ticks after acceptance: %0d %0d %0d", spread[1], spread[2],
             spread[3]);
  endtask

  // counterexample 1: with the notice port held, deletes and refreshes fill
  // a lane's timer requests just before a tick at which more of its nodes
  // are due than its expiry queue holds
  task automatic sequencer_wait(int offset);
    bit [31:0] keys[4];
    bit [15:0] due_actions[$];
    bit [10:0] due_handles[$];
    notice_t due_nodes[8];
    notice_t long_nodes[5];
    longint start;
    longint tick_edge;
    longint due_tick;
    int lane;
    bit ready_seen;
    lane = rng.below(LANES);
    for (int i = 0; i < 4; i++)
      keys[i] = key_in_lane(lane);
    start = next_edge(40) + 8;
    wait_until(start);
    due_tick = tick_at(start) + 2;
    for (int i = 0; i < 8; i++)
      send_command(make_insert(keys[i % 4], rng.next128(), 128, 16'h0, 16'hffff, 2, 0));
    for (int i = 0; i < 5; i++)
      send_command(make_insert(keys[i % 4], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0));
    wait_commands();
    for (int i = 0; i < 13; i++) begin
      notice_t n;
      n = insert_log[insert_log.size() - 13 + i];
      if (i < 8)
        due_nodes[i] = n;
      else
        long_nodes[i - 8] = n;
    end
    tick_edge = edge_of(due_tick);
    wait_until(tick_edge - 60);
    notice_hold = 1;
    wait_until(tick_edge + offset - 10);
    @(negedge core_clk);
    send_command(make_change(OP_DELETE, due_nodes[0].handle, due_nodes[0].info[7:0], due_nodes[0].action, 1));
    send_command(make_change(OP_REFRESH, long_nodes[0].handle, long_nodes[0].info[7:0], long_nodes[0].action, 3));
    send_command(make_change(OP_DELETE, due_nodes[1].handle, due_nodes[1].info[7:0], due_nodes[1].action, 1));
    send_command(make_change(OP_REFRESH, long_nodes[1].handle, long_nodes[1].info[7:0], long_nodes[1].action, 3));
    send_command(make_change(OP_REFRESH, due_nodes[2].handle, due_nodes[2].info[7:0], due_nodes[2].action, 4));
    send_command(make_change(OP_DELETE, long_nodes[2].handle, long_nodes[2].info[7:0], long_nodes[2].action, 1));
    send_command(make_change(OP_REFRESH, long_nodes[3].handle, long_nodes[3].info[7:0], long_nodes[3].action, 3));
    send_command(make_change(OP_DELETE, long_nodes[4].handle, long_nodes[4].info[7:0], long_nodes[4].action, 1));
    wait_until(tick_edge + 40);
    notice_hold = 0;
    settle();
    ready_seen = 0;
    for (int i = 0; i < 100 && !ready_seen; i++) begin
      @(posedge core_clk);
      ready_seen = lkreq_ready === 1'b1 && cmd_ready === 1'b1;
    end
    if (!ready_seen)
      fail("lkreq_ready and cmd_ready not high again after the notice port was held over a tick");
    wait_cycles(long_period);
    settle_timer();

    // the due nodes left alone expire once, at the tick they were due
    for (int i = 0; i < 8; i++) begin
      longint seen;
      seen = expired_time(due_nodes[i].handle, due_nodes[i].action, start);
      if (i == 0 || i == 1)
        continue;
      if (i == 2) begin
        if (seen >= 0 && seen < due_tick)
          fail($sformatf("refreshed node %0d expired at wheel time %0d before tick %0d", due_nodes[i].handle, seen,
                         due_tick));
        continue;
      end
      if (seen < due_tick || seen > due_tick + 1)
        fail($sformatf("node %0d due at tick %0d, with the notice port held around it, expired at wheel time %0d",
                       due_nodes[i].handle, due_tick, seen));
    end
  endtask

  // counterexample 3: lookups waiting on a head while one-shot unlinks, an
  // insert and expiries of the consumed nodes meet at a tick, with a
  // one-shot key for each walk context of the lane
  task automatic unlink_front(int offset, int gap);
    bit [31:0] first_keys[WALK_CONTEXTS];
    bit [127:0] first_addresses[WALK_CONTEXTS];
    bit [31:0] second_key;
    bit [127:0] second_address;
    bit [127:0] new_address;
    longint start;
    longint tick_edge;
    longint due_tick;
    int lane;
    lane = rng.below(LANES);
    second_key = key_in_lane(lane);
    second_address = rng.next128();
    new_address = rng.next128();
    start = next_edge(40) + 8;
    wait_until(start);
    due_tick = tick_at(start) + 2;
    for (int i = 0; i < WALK_CONTEXTS; i++) begin
      first_keys[i] = key_in_lane(lane);
      first_addresses[i] = rng.next128();
      send_command(make_insert(first_keys[i], first_addresses[i], 128, 16'h0, 16'h0, 2, 1));
    end
    send_command(make_insert(second_key, second_address, 128, 16'h0, 16'h0, 8191, 1));
    wait_commands();
    tick_edge = edge_of(due_tick);
    wait_until(tick_edge + offset - 2);
    @(negedge core_clk);
    for (int i = 0; i < WALK_CONTEXTS; i++)
      send_lookup(make_lookup(first_keys[i], first_addresses[i], 16'h0));
    send_command(make_insert(second_key, new_address, 128, 16'h0, 16'h0, 2, 0));
    wait_cycles(gap);
    send_lookup(make_lookup(second_key, second_address, 16'h0));
    send_lookup(make_lookup(second_key, new_address, 16'h0));
    wait_cycles(6);
    for (int i = 0; i < WALK_CONTEXTS; i++)
      send_lookup(make_lookup(first_keys[i], first_addresses[i], 16'h0));
    settle();
    for (int i = 0; i < WALK_CONTEXTS; i++)
      send_lookup(make_lookup(first_keys[i], first_addresses[i], 16'h0));
    send_lookup(make_lookup(second_key, second_address, 16'h0));
    settle();
  endtask

  // counterexample 4: a consumption, an insert with timeout 1 on the same
  // head, a lookup that must wait for it and a second consumption, just
  // before the tick at which the new node is due
  task automatic unlink_entry(int offset);
    bit [31:0] first_key;
    bit [31:0] second_key;
    bit [127:0] first_address;
    bit [127:0] second_address;
    bit [127:0] new_address;
    notice_t n;
    command_t c;
    longint tick_edge;
    bit [31:0] status;
    int lane;
    lane = rng.below(LANES);
    first_key = key_in_lane(lane);
    second_key = key_in_lane(lane);
    first_address = rng.next128();
    second_address = rng.next128();
    new_address = rng.next128();
    send_command(make_insert(first_key, first_address, 128, 16'h0, 16'h0, 8191, 1));
    send_command(make_insert(second_key, second_address, 128, 16'h0, 16'h0, 8191, 1));
    wait_commands();
    tick_edge = next_edge(60 - offset);
    wait_until(tick_edge + offset - 2);
    @(negedge core_clk);
    send_lookup(make_lookup(second_key, second_address, 16'h0));
    c = make_insert(second_key, new_address, 128, 16'h0, 16'h0, 1, 0);
    send_command(c);
    send_lookup(make_lookup(second_key, new_address, 16'h0));
    send_lookup(make_lookup(first_key, first_address, 16'h0));
    settle();
    notice_of(c.action, n);
    wait_cycles(2 * long_period);
    settle_timer();
    check_window("insert behind a consumption", n.handle, c.action, 1);
    status = 0;
    for (int i = 0; i < 4 && !status[2]; i++)
      reg_read_value(R_STATUS, status);
    if (!status[2])
      fail("STATUS.idle not set after the lane's work has ended");
    send_lookup(make_lookup(first_key, first_address, 16'h0));
    send_lookup(make_lookup(second_key, second_address, 16'h0));
    settle();
  endtask

  task automatic long_ticks();
    reg_write_value(R_TICK_PERIOD, long_period);
    reg_read_check(R_TICK_PERIOD);
    window_misses = 0;
    find_tick_edge();
    $display("ticks of %0d cycles: wheel time %0d from cycle %0d", long_period, tick_base, edge_base);
    links_around_tick();
    foreach (seq_offsets[i])
      sequencer_wait(seq_offsets[i]);
    find_tick_edge();
    foreach (front_offsets[i])
      unlink_front(front_offsets[i], i % 4 * 3);
    foreach (entry_offsets[i])
      unlink_entry(entry_offsets[i]);
    $display("FIGURE window_misses %0d", window_misses);
  endtask

  int seq_offsets[3] = '{-16, -4, 0};
  int front_offsets[8] = '{-16, -12, -8, -6, -4, -2, 0, 2};
  int entry_offsets[6] = '{-40, -20, -12, -6, -3, 0};

  // ------------------------------------------------------------------
  // requests that meet on one key, node or slot
  // ------------------------------------------------------------------

  // a key whose chain holds a wildcard node under a one-shot node
  task automatic oneshot_key(output bit [31:0] key, output bit [127:0] address, output notice_t shot, input int timeout);
    notice_t n;
    key = rng.next32();
    address = rng.next128();
    insert_now(make_insert(key, rng.next128(), 0, 16'h0, 16'h0, 8191, 0), n);
    insert_now(make_insert(key, address, 128, 16'h0, 16'h0, timeout, 1), shot);
  endtask

  // the lookup and the command, offset cycles apart, each offered at a falling tick_edge
  task automatic race(lookup_t q, command_t c, int offset);
    @(negedge core_clk);
    if (offset >= 0) begin
      send_lookup(q);
      repeat (offset) @(negedge core_clk);
      send_command(c);
    end
    else begin
      send_command(c);
      repeat (-offset) @(negedge core_clk);
      send_lookup(q);
    end
  endtask

  // a one-shot node consumed in each lane, at the head of its chain and behind
  // a node that does not match, and three more lookups of its key offered 0 to
  // 23 cycles after the consuming one, so that lookups reach the chain in
  // every cycle of the node's unlink and match the wildcard node below it
  task automatic lookups_during_unlink();
    for (int lane = 0; lane < LANES; lane++)
      for (int behind = 0; behind < 2; behind++) begin
        bit [31:0] key;
        bit [127:0] address;
        bit [127:0] other;
        notice_t base;
        key = key_in_lane(lane);
        address = rng.next128();
        other = other_top_byte(rng.next128(), address[127:120], address[127:120]);
        insert_now(make_insert(key, rng.next128(), 0, 16'h0, 16'h0, 8191, 0), base);
        for (int offset = 0; offset < 24; offset++) begin
          notice_t shot;
          notice_t front;
          insert_now(make_insert(key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
          if (behind)
            insert_now(make_insert(key, other, 128, 16'h0, 16'h0, 8191, 0), front);
          @(negedge core_clk);
          send_lookup(make_lookup(key, address, 16'h0));
          repeat (offset) @(negedge core_clk);
          for (int i = 0; i < 3; i++)
            send_lookup(make_lookup(key, address, 16'(rng.next32())));
          settle();
          if (behind)
            send_command(make_change(OP_DELETE, front.handle, front.info[7:0], front.action, 1));
        end
        send_command(make_change(OP_DELETE, base.handle, base.info[7:0], base.action, 1));
        settle();
      end
  endtask

  // keys of the lane whose tags hold every bit at 0 in one key and at 1 in
  // another, each the best of 16 draws
  task automatic tag_spread_keys(int lane, ref bit [31:0] keys[$]);
    bit [21:0] zeros;
    bit [21:0] ones;
    keys.delete();
    zeros = '0;
    ones = '0;
    while ((zeros & ones) != '1) begin
      bit [31:0] best;
      int best_gain;
      best_gain = -1;
      for (int i = 0; i < 16; i++) begin
        bit [31:0] k;
        bit [21:0] t;
        int gain;
        k = key_in_lane(lane);
        t = hash_tag(k, model.seed);
        gain = $countones(~t & ~zeros) + $countones(t & ~ones);
        if (gain > best_gain) begin
          best = k;
          best_gain = gain;
        end
      end
      keys.push_back(best);
      zeros |= ~hash_tag(best, model.seed);
      ones |= hash_tag(best, model.seed);
    end
  endtask

  // a one-shot node consumed in an idle block, at the head of its chain or
  // behind a node that does not match. Lookups of its key, offered back to
  // back from 8 to 15 cycles after the consuming one or as soon as its
  // response has left, must not count the consumed node in their depth once
  // they are accepted after that response
  int quiet_judged[LANES][int];

  task automatic depth_after_consumption();
    bit [31:0] keys[$];
    int judged;
    int counted;
    longint latest;
    judged = 0;
    counted = 0;
    latest = NEVER;
    for (int lane = 0; lane < LANES; lane++) begin
      tag_spread_keys(lane, keys);
      foreach (keys[j])
        for (int trial = 0; trial < 3; trial++) begin
          bit [31:0] key;
          bit [127:0] address;
          bit [127:0] other;
          bit [127:0] anywhere;
          bit [31:0] status;
          bit behind;
          bit after_response;
          int reads;
          int expected;
          int lookups;
          notice_t base;
          notice_t shot;
          notice_t front;
          longint answered;
          key = keys[j];
          behind = trial > 0;
          after_response = trial == 2;
          expected = behind ? 2 : 1;
          lookups = after_response ? 4 : 8;
          address = rng.next128();
          other = other_top_byte(rng.next128(), address[127:120], address[127:120]);
          anywhere = rng.next128();
          insert_now(make_insert(key, anywhere, 0, 16'h0, 16'h0, 8191, 0), base);
          insert_now(make_insert(key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
          if (behind)
            insert_now(make_insert(key, other, 128, 16'h0, 16'h0, 8191, 0), front);

          // idle: no lookup, command, job or wheel edit in flight, and no node of the lane due
          reads = 0;
          do begin
            reg_read_value(R_STATUS, status);
            reads++;
          end while (!status[2] && reads < 20);
          if (!status[2])
            fail("STATUS.idle not set after the inserts of a consumption case");
          foreach (model.lane_nodes[lane][i])
            if (model.lane_nodes[lane][i].term == TERM_NONE && !model.lane_nodes[lane][i].refused &&
                model.wheel_reach(model.lane_nodes[lane][i].due_lo) <= cyc + 400)
              fail($sformatf("consumption case in lane %0d: %s may fall due", lane, model.lane_nodes[lane][i].text()));

          kept_responses.delete();
          kept_accepted.delete();
          kept_answered.delete();
          keep_responses = 1;
          @(negedge core_clk);
          send_lookup(make_lookup(key, address, 16'h0));
          if (after_response) begin
            while (kept_responses.size() == 0)
              @(posedge core_clk);
          end
          else begin
            repeat (8 + (j * 3 + trial) % 8) @(negedge core_clk);
          end
          for (int i = 0; i < lookups; i++)
            send_lookup(make_lookup(key, address, 16'(rng.next32())));
          wait_lookups();
          keep_responses = 0;
          if (kept_responses.size() != lookups + 1 || !kept_responses[0].consumed) begin
            fail($sformatf("consumption case in lane %0d: %0d responses, the first %s", lane, kept_responses.size(),
                           kept_responses.size() > 0 ? response_text(kept_responses[0]) : "missing"));
          end
          else begin
            answered = kept_answered[0];
            for (int i = 1; i <= lookups; i++) begin
              response_t r;
              longint offset;
              r = kept_responses[i];
              offset = kept_accepted[i] - answered;
              if (offset <= 0) begin
                if (r.depth > expected) begin
                  counted++;
                  if (latest == NEVER || offset > latest)
                    latest = offset;
                end
                continue;
              end
              judged++;
              quiet_judged[lane][int'(offset)]++;
              if (!r.hit || r.handle != base.handle || r.depth != expected)
                fail($sformatf("lookup of key %08h (tag %06h) in lane %0d accepted at %0d, %0d cycles after the consuming response, answered %s: hit on handle %0d at depth %0d expected",
                               key, hash_tag(key, model.seed), lane, kept_accepted[i], offset, response_text(r),
                               base.handle, expected));
            end
          end
          send_command(make_change(OP_DELETE, base.handle, base.info[7:0], base.action, 1));
          if (behind)
            send_command(make_change(OP_DELETE, front.handle, front.info[7:0], front.action, 1));
          settle();
        end
    end
    $display("depth after a consumption: %0d lookups accepted after the consuming response, %0d before it that counted the node, the latest %0d cycles from the response",
             judged, counted, latest);
    for (int lane = 0; lane < LANES; lane++) begin
      string line;
      line = "";
      foreach (quiet_judged[lane][offset])
        line = {line, $sformatf(" %0d:%0d", offset, quiet_judged[lane][offset])};
      $display("depth after a consumption, lane %0d, lookups by cycles after the response:%s", lane, line);
    end
  endtask

  // a stream of lookups in one lane, each consuming a one-shot node of its
  // own key, holds the lane's unlinks back, and with them a command to the
  // lane, an expiry of the lane and the consumed nodes' count in LIVE_COUNT
  int hold_nodes = 160;

  task automatic hold_back_stream();
    bit [31:0] keys[$];
    bit [127:0] addresses[$];
    bit [15:0] actions[$];
    bit [31:0] key;
    bit [127:0] address;
    bit [31:0] wheel_after;
    bit [31:0] count_during;
    bit [31:0] count_after;
    notice_t due;
    notice_t answer;
    command_t offered;
    longint stream_start;
    longint stream_end;
    longint expired;
    longint waited;
    longint answered_before;
    longint consumed_request;
    longint consumed_acknowledge;
    int live_before;
    exi_node live[$];
    int lane;
    lane = rng.below(LANES);

    // the backlog of ticks at 16 cycles drains first
    reg_write_value(R_TICK_PERIOD, long_period);
    wait_cycles(2000);
    while (actions.size() < hold_nodes) begin
      command_t c;
      key = key_in_lane(lane);
      address = rng.next128();
      c = make_insert(key, address, 128, 16'h0, 16'h0, 8191, 1);
      keys.push_back(key);
      addresses.push_back(address);
      actions.push_back(c.action);
      send_command(c);
      if (actions.size() % 32 == 0)
        wait_commands();
    end
    wait_commands();
    for (int i = actions.size() - 1; i >= 0; i--)
      if (notice_by_action[int'(actions[i])].status != ST_OK) begin
        keys.delete(i);
        addresses.delete(i);
        actions.delete(i);
      end

    // a node of the lane due two ticks after its insert, whose window ends a
    // tick later than the wheel time read after its notice
    key = key_in_lane(lane);
    address = rng.next128();
    insert_now(make_insert(key, address, 128, 16'h0, 16'hffff, 2, 0), due);
    reg_read_value(R_WHEEL_TIME, wheel_after);

    // the stream, and an insert into the lane offered 40 cycles into it
    model.live_nodes(live);
    live_before = live.size();
    @(negedge core_clk);
    stream_start = cyc;
    answered_before = lookups_answered;
    foreach (keys[i])
      send_lookup(make_lookup(keys[i], addresses[i], 16'h0));
    wait_cycles(40);
    key = key_in_lane(lane);
    address = rng.next128();
    offered = make_insert(key, address, 128, 16'h0, 16'hffff, 8191, 0);
    send_command(offered);
    while (!command_accept_cycle.exists(int'(offered.action)))
      @(posedge core_clk);

    // LIVE_COUNT halfway through the stream, against the consuming responses
    // that had left by the read's request and by its acknowledge
    while (lookups_answered - answered_before < keys.size() / 2)
      @(posedge core_clk);
    consumed_request = lookups_answered - answered_before;
    reg_read_value(R_LIVE_COUNT, count_during);
    consumed_acknowledge = lookups_answered - answered_before;
    notice_of(offered.action, answer);
    wait_lookups();
    stream_end = cyc;

    waited = 0;
    do begin
      wait_cycles(50);
      waited += 50;
      expired = expired_time(due.handle, due.action, command_accept_cycle[int'(due.action)]);
    end while (expired < 0 && waited < 20 * long_period);
    if (expired < 0)
      fail($sformatf("node %0d due at wheel time %0d in lane %0d never expired", due.handle, wheel_after + 2, lane));
    reg_read_value(R_LIVE_COUNT, count_after);
    $display("hold-back in lane %0d: %0d one-shot nodes consumed back to back in %0d cycles; LIVE_COUNT %0d halfway, with %0d to %0d consuming responses out of %0d live nodes before the stream",
             lane, keys.size(), stream_end - stream_start, count_during, consumed_request, consumed_acknowledge,
             live_before);
    $display("FIGURE hold_stream_cycles %0d", stream_end - stream_start);
    $display("FIGURE hold_command_cycles %0d", notice_cycle_by_action[int'(offered.action)] -
             command_accept_cycle[int'(offered.action)]);
    $display("FIGURE hold_expiry_ticks_late %0d", expired < 0 ? -1 : expired - (wheel_after + 2 + 1));
    $display("FIGURE hold_live_count_during %0d", count_during);
    $display("FIGURE hold_live_count_after %0d", count_after);
    settle();
  endtask

  // no node of the bucket is linked now or can be later
  function automatic bit bucket_unused(int bucket);
    int lane;
    lane = bucket / 256;
    foreach (model.lane_nodes[lane][i])
      if (model.lane_nodes[lane][i].bucket == bucket && model.possibly_linked(model.lane_nodes[lane][i], cyc, NEVER))
        return 0;
    return 1;
  endfunction

  function automatic bit [31:0] key_in_unused_bucket(int lane);
    bit [31:0] k;
    do
      k = key_in_lane(lane);
    while (!bucket_unused(hash_bucket(k, model.seed)));
    return k;
  endfunction

  // the notice of a delete or refresh that names an action which an earlier
  // notice already carries
  task automatic change_now(command_t c, output notice_t n);
    notice_by_action.delete(int'(c.action));
    send_command(c);
    notice_of(c.action, n);
  endtask

  // a row-full refusal in a lane whose free list holds a consumed one-shot
  // node that no insert has taken: a delete and a refresh of it sent after
  // the refusal are answered consumed, and the lane's next insert takes its
  // handle with the generation one above
  task automatic row_full_after_consumption();
    bit [31:0] row_keys[5];
    notice_t row_nodes[4];
    bit [31:0] key;
    bit [127:0] address;
    notice_t shot;
    notice_t refused;
    notice_t answer;
    notice_t taken;
    int lane;
    int bucket;
    lane = rng.below(LANES);
    reg_write_value(R_TICK_PERIOD, 800);
    settle_timer();

    // four keys fill one master row of the lane
    do
      bucket = lane * 256 + rng.below(256);
    while (!bucket_unused(bucket));
    for (int i = 0; i < 5; i++) begin
      bit fresh;
      do begin
        row_keys[i] = key_in_bucket(bucket);
        fresh = 1;
        for (int j = 0; j < i; j++)
          if (row_keys[j] == row_keys[i])
            fresh = 0;
      end while (!fresh);
    end
    for (int i = 0; i < 4; i++) begin
      insert_now(make_insert(row_keys[i], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0), row_nodes[i]);
      if (row_nodes[i].status != ST_OK)
        fail($sformatf("insert of key %0d of row %0d in lane %0d answered status %0d", i + 1, bucket % 256, lane,
                       row_nodes[i].status));
    end

    // a one-shot node of another key of the lane, consumed
    do
      key = key_in_unused_bucket(lane);
    while (hash_bucket(key, model.seed) == bucket);
    address = rng.next128();
    insert_now(make_insert(key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
    if (shot.status != ST_OK)
      fail($sformatf("insert of the one-shot node in lane %0d answered status %0d", lane, shot.status));
    kept_responses.delete();
    kept_accepted.delete();
    kept_answered.delete();
    keep_responses = 1;
    send_lookup(make_lookup(key, address, 16'(rng.next32())));
    wait_lookups();
    keep_responses = 0;
    if (kept_responses.size() != 1 || !kept_responses[0].hit || !kept_responses[0].consumed ||
        kept_responses[0].handle != shot.handle)
      fail($sformatf("lookup of the one-shot node %0d answered %s, hit and consumed expected", shot.handle,
                     kept_responses.size() > 0 ? response_text(kept_responses[0]) : "nothing"));

    // unlinked and freed by now; a fifth key is refused from the full row
    wait_cycles(600);
    insert_now(make_insert(row_keys[4], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0), refused);
    if (refused.status != ST_ROW_FULL || refused.handle != 0)
      fail($sformatf("insert of a fifth key into a full row answered %s, row full with handle 0 expected",
                     notice_text(refused)));

    // no insert has taken the consumed node's handle
    change_now(make_change(OP_DELETE, shot.handle, shot.info[7:0], shot.action, 1), answer);
    if (answer.status != ST_CONSUMED)
      fail($sformatf("delete of consumed node %0d generation %0d after a row-full refusal answered status %0d, consumed (%0d) expected",
                     shot.handle, shot.info[7:0], answer.status, ST_CONSUMED));
    change_now(make_change(OP_REFRESH, shot.handle, shot.info[7:0], shot.action, 8191), answer);
    if (answer.status != ST_CONSUMED)
      fail($sformatf("refresh of consumed node %0d generation %0d after a row-full refusal answered status %0d, consumed (%0d) expected",
                     shot.handle, shot.info[7:0], answer.status, ST_CONSUMED));
    key = key_in_unused_bucket(lane);
    insert_now(make_insert(key, rng.next128(), 128, 16'h0, 16'hffff, 8191, 0), taken);
    if (taken.status != ST_OK || taken.handle != shot.handle || taken.info[7:0] != shot.info[7:0] + 8'd1)
      fail($sformatf("next insert of lane %0d answered %s, handle %0d with generation %0d expected", lane,
                     notice_text(taken), shot.handle, 8'(shot.info[7:0] + 8'd1)));

    for (int i = 0; i < 4; i++)
      send_command(make_change(OP_DELETE, row_nodes[i].handle, row_nodes[i].info[7:0], row_nodes[i].action, 1));
    send_command(make_change(OP_DELETE, taken.handle, taken.info[7:0], taken.action, 1));
    settle();
  endtask

  task automatic test_races();
    bit [31:0] key;
    bit [127:0] address;
    notice_t shot;
    notice_t n;
    bit [31:0] data;
    chain_t chains[$];
    watchdog_cycles = 150000;
    power_on();
    configure(random_seed(), 16, 3'b111);

    // a one-shot match against an insert and a delete on its head
    for (int offset = -4; offset <= 4; offset++) begin
      for (int kind = 0; kind < 2; kind++) begin
        lookup_t q;
        oneshot_key(key, address, shot, 8191);
        notice_hold = offset[0];
        q = make_lookup(key, address, 16'h0);
        if (kind == 0)
          race(q, make_insert(key, address, 128, 16'h0, 16'h0, 8191, rng.below(2)), offset);
        else
          race(q, make_change(OP_DELETE, shot.handle, shot.info[7:0], shot.action, 1), offset);
        wait_cycles(60);
        notice_hold = 0;
        settle();
        send_lookup(make_lookup(key, address, 16'h0));
        settle();
      end
    end

    // a one-shot match against its expiry, and against a delete and a
    // refresh at the same tick
    for (int offset = 0; offset < 40; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        oneshot_key(key, address, shot, 1 + offset % 2);
        wait_cycles(offset);
        @(negedge core_clk);
        if (kind == 0)
          send_lookup(make_lookup(key, address, 16'h0));
        else if (kind == 1)
          send_command(make_change(OP_DELETE, shot.handle, shot.info[7:0], shot.action, 1));
        else
          send_command(make_change(OP_REFRESH, shot.handle, shot.info[7:0], shot.action, 1 + rng.below(3)));
        if (offset % 3 == 0)
          send_lookup(make_lookup(key, address, 16'h0));
        settle();
      end
    end
    wait_cycles(200);
    settle_timer();

    // two and more lookups in flight on one one-shot node
    for (int round = 0; round < 12; round++) begin
      oneshot_key(key, address, shot, 8191);
      @(negedge core_clk);
      for (int i = 0; i < 2 + round % 3; i++)
        send_lookup(make_lookup(key, address, 16'h0));
      settle();
    end

    // lookups of a consumed node's key in each cycle of its unlink
    lookups_during_unlink();

    // a consumed node: a later delete and refresh are answered consumed
    oneshot_key(key, address, shot, 8191);
    send_lookup(make_lookup(key, address, 16'h0));
    quiet_count_check("after a consumption");
    send_command(make_change(OP_DELETE, shot.handle, shot.info[7:0], shot.action, 1));
    send_command(make_change(OP_REFRESH, shot.handle, shot.info[7:0], shot.action, 3));
    settle();

    // a stale handle after reuse with the same action ID
    stale_after_reuse();

    // links on each cycle around a tick, in every lane
    for (int i = 0; i < 48; i++) begin
      @(negedge core_clk);
      send_command(random_insert(key_in_lane(i % LANES), 1 + (i / 4) % 3));
    end
    wait_commands();
    wait_cycles(16 * 6);
    settle_timer();

    // ticks of 512 cycles
    long_ticks();
    depth_after_consumption();
    row_full_after_consumption();
    reg_write_value(R_TICK_PERIOD, 16);

    // seed write against traffic is refused
    install_chains(8, 8191, chains);
    for (int i = 0; i < 400; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    wait_cycles(20);
    reg_write_value(R_SEED_LO, rng.next32());
    reg_write_value(R_SEED_HI, rng.next32());
    reg_read_check(R_SEED_LO);
    reg_read_check(R_SEED_HI);
    reg_read_check(R_STATUS);
    reg_write_value(R_STATUS, 32'h2);
    reg_read_check(R_STATUS);
    settle();
    for (int i = 0; i < 100; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    quiet_count_check("at the end of races");
    hold_back_stream();
  endtask

  // expire a node, churn its lane until its handle comes back with the same
  // action ID, then send the old handle
  task automatic stale_after_reuse();
    bit [31:0] key;
    bit [15:0] action;
    notice_t old;
    notice_t fresh;
    int found;
    int start;
    action = new_action();
    key = rng.next32();
    begin
      command_t c;
      c = make_insert(key, rng.next128(), 128, 16'h1, 16'hffff, 1, 0);
      c.action = action;
      insert_now(c, old);
    end
    wait_cycles(16 * 4);
    settle_timer();
    found = 0;
    for (int batch = 0; batch < 40 && !found; batch++) begin
      start = insert_log.size();
      for (int i = 0; i < 16; i++) begin
        command_t c;
        c = make_insert(key, rng.next128(), 128, 16'h2, 16'hffff, 8191, 0);
        c.action = action;
        send_command(c);
      end
      wait_commands();
      for (int i = start; i < insert_log.size(); i++) begin
        notice_t n;
        n = insert_log[i];
        if (n.action == action && n.status == ST_OK) begin
          if (n.handle == old.handle && !found) begin
            found = 1;
            fresh = n;
          end
          else begin
            send_command(make_change(OP_DELETE, n.handle, n.info[7:0], action, 1));
          end
        end
      end
      wait_commands();
      wait_cycles(300);
    end
    if (!found) begin
      fail($sformatf("handle %0d never came back after 640 allocations in its lane", old.handle));
      return;
    end
    send_command(make_change(OP_DELETE, old.handle, old.info[7:0], action, 1));
    send_command(make_change(OP_REFRESH, old.handle, old.info[7:0], action, 5));
    send_lookup(make_lookup(key, rng.next128(), 16'h2));
    settle();
    send_command(make_change(OP_DELETE, fresh.handle, fresh.info[7:0], action, 1));
    settle();
  endtask

  // ------------------------------------------------------------------
  // the timer wheel
  // ------------------------------------------------------------------

  task automatic test_races_timer();
    notice_t n;
    notice_t long_one;
    bit [31:0] keys[LANES];
    bit [31:0] data;
    watchdog_cycles = 190000;
    power_on();
    reg_write_value(R_TICK_PERIOD, 5);
    reg_read_check(R_TICK_PERIOD);
    configure(random_seed(), 5, 3'b111);
    wait_wheel_drained();
    wheel_progress(30);

    // the longest timeout, 31 wheel turns at the shortest tick
    insert_now(random_address_insert(rng.next32(), 64, 8191, 0), long_one);
    tick_backlog();

    // two lanes link into one slot, timeout 1 at each phase of the tick
    for (int l = 0; l < LANES; l++)
      keys[l] = key_in_lane(l);
    for (int offset = 0; offset < 40; offset++) begin
      int a;
      int b;
      a = offset % LANES;
      b = (offset + 1 + offset / LANES) % LANES;
      if (b == a)
        b = (a + 1) % LANES;
      @(negedge core_clk);
      send_command(make_insert(keys[a], rng.next128(), 0, 16'h0, 16'h0, 1, 0));
      send_command(make_insert(keys[b], rng.next128(), 0, 16'h0, 16'h0, 1, 0));
      send_command(make_insert(keys[a], rng.next128(), 0, 16'h0, 16'h0, 2, 0));
      send_command(make_insert(keys[b], rng.next128(), 0, 16'h0, 16'h0, 2, 1));
      wait_cycles(offset % 17);
      if (offset % 5 == 0)
        send_lookup(make_lookup(keys[a], rng.next128(), 16'h0));
    end
    wait_commands();
    wait_cycles(16 * 5);
    settle_timer();

    // a shortened and a lengthened refresh
    for (int round = 0; round < 6; round++) begin
      notice_t node;
      insert_now(make_insert(keys[round % LANES], rng.next128(), 0, 16'h0, 16'h0, 200, 0), node);
      wait_cycles(rng.below(20));
      send_command(make_change(OP_REFRESH, node.handle, node.info[7:0], node.action, 1 + round % 3));
      insert_now(make_insert(keys[(round + 1) % LANES], rng.next128(), 0, 16'h0, 16'h0, 1 + round % 2, 0), node);
      send_command(make_change(OP_REFRESH, node.handle, node.info[7:0], node.action, 30 + round));
      wait_cycles(16 * 3);
      settle_timer();
    end
    wait_cycles(16 * 40);
    settle_timer();

    // the long one comes due after 8,191 ticks
    reg_read_check(R_WHEEL_TIME);
    while ((expired_log.size() == 0 || expired_log[$].handle != long_one.handle) && model.wheel_low(cyc) < 8191 + 4 &&
           cyc < 8191 * 16 * 6 / 5) begin
      wait_cycles(1000);
      reg_read_check(R_WHEEL_TIME);
    end
    wait_cycles(100);
    reg_read_check(R_WHEEL_TIME);
    settle_timer();
    reg_read_check(R_LIVE_COUNT);

    // a new period takes effect on the running wheel; the model's bound after
    // a period write lies up to an access's ticks above the wheel, so the
    // backlog drains before it
    wait_wheel_drained();
    reg_write_value(R_TICK_PERIOD, 100);
    wheel_progress(10);
  endtask

  // ------------------------------------------------------------------
  // limits: invalid commands, row and lane full, stale handles, stalls
  // ------------------------------------------------------------------

  // a lane's notice queue filled behind a held notice port while its nodes
  // fall due: each expiry waits for room, and no notice is lost
  task automatic expiries_behind_notices(int lane);
    notice_t n;
    bit [31:0] key;
    reg_write_value(R_TICK_PERIOD, 16);
    key = key_in_lane(lane);
    for (int i = 0; i < 4; i++)
      insert_now(make_insert(key, rng.next128(), 0, 16'h0, 16'h0, 12, 0), n);
    notice_hold = 1;
    for (int i = 0; i < 8; i++)
      send_command(random_delete(lane));
    wait_cycles(16 * 24);
    notice_hold = 0;
    settle_timer();
  endtask

  task automatic test_limits();
    notice_t n;
    notice_t row_nodes[5];
    bit [31:0] row_keys[5];
    bit [31:0] lane_keys[$];
    notice_t lane_log[$];
    int bucket;
    int lane;
    int start;
    chain_t chains[$];
    watchdog_cycles = 120000;
    power_on();
    configure(random_seed(), 16, 3'b111);

    // fill a lane right after reset, then one more is refused
    lane = rng.below(LANES);
    for (int i = 0; i < 64; i++)
      lane_keys.push_back(key_in_lane(lane));
    start = insert_log.size();
    for (int i = 0; i < LANE_NODES + 4; i++)
      send_command(make_insert(lane_keys[i % 64], rng.next128(), 128, 16'(i), 16'hffff, 8191, 0));
    quiet_count_check("with a full lane");
    for (int i = start; i < insert_log.size(); i++)
      if (insert_log[i].status == ST_OK)
        lane_log.push_back(insert_log[i]);
    if (model.live_in_lane(lane) != LANE_NODES)
      fail($sformatf("lane %0d holds %0d nodes after %0d inserts", lane, model.live_in_lane(lane), LANE_NODES + 4));

    // a chain longer than seven saturates the depth
    send_lookup(make_lookup(lane_keys[0], rng.next128(), 16'h0));
    settle();

    // delete then insert at once, and after the node is free again
    send_command(make_change(OP_DELETE, lane_log[0].handle, lane_log[0].info[7:0], lane_log[0].action, 1));
    send_command(make_insert(lane_keys[1], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0));
    wait_commands();
    send_command(make_change(OP_DELETE, lane_log[1].handle, lane_log[1].info[7:0], lane_log[1].action, 1));
    wait_commands();
    wait_cycles(model.free_slack + 10);
    send_command(make_insert(lane_keys[2], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0));
    settle();

    // empty the lane again
    foreach (lane_log[i])
      if (i > 1)
        send_command(make_change(OP_DELETE, lane_log[i].handle, lane_log[i].info[7:0], lane_log[i].action, 1));
    settle();

    // row full, then room once a key leaves the row
    bucket = rng.below(LANES * 256);
    for (int i = 0; i < 5; i++) begin
      row_keys[i] = key_in_bucket(bucket);
      insert_now(make_insert(row_keys[i], rng.next128(), 0, 16'h0, 16'h0, 8191, 0), row_nodes[i]);
    end
    insert_now(make_insert(row_keys[1], rng.next128(), 0, 16'h0, 16'h0, 8191, 0), n);
    send_lookup(make_lookup(row_keys[4], rng.next128(), 16'h0));
    send_lookup(make_lookup(row_keys[3], rng.next128(), 16'h0));
    settle();
    send_command(make_change(OP_DELETE, row_nodes[2].handle, row_nodes[2].info[7:0], row_nodes[2].action, 1));
    settle();
    insert_now(make_insert(row_keys[4], rng.next128(), 0, 16'h0, 16'h0, 8191, 0), n);
    send_lookup(make_lookup(row_keys[4], rng.next128(), 16'h0));
    send_lookup(make_lookup(row_keys[2], rng.next128(), 16'h0));
    settle();

    // invalid commands
    begin
      command_t c;
      c = random_address_insert(rng.next32(), 0, 0, 0);
      send_command(c);
      c = random_address_insert(rng.next32(), 129, 10, 0);
      send_command(c);
      c = random_address_insert(rng.next32(), 255, 10, 1);
      send_command(c);
      c = random_invalid();
      send_command(c);
      c = make_change(OP_REFRESH, row_nodes[0].handle, row_nodes[0].info[7:0], row_nodes[0].action, 0);
      send_command(c);
    end
    settle();

    // stale handles: generation, action ID, a free node
    send_command(make_change(OP_DELETE, row_nodes[0].handle, row_nodes[0].info[7:0] + 8'd1, row_nodes[0].action, 1));
    send_command(make_change(OP_DELETE, row_nodes[0].handle, row_nodes[0].info[7:0], row_nodes[0].action ^ 16'h8, 1));
    send_command(make_change(OP_REFRESH, row_nodes[0].handle, row_nodes[0].info[7:0] ^ 8'h40, row_nodes[0].action, 9));
    send_command(make_change(OP_DELETE, lane_log[5].handle, lane_log[5].info[7:0], lane_log[5].action, 1));
    send_command(make_change(OP_REFRESH, lane_log[6].handle, lane_log[6].info[7:0], lane_log[6].action, 3));
    settle();

    // generations wrap: in each lane one node is freed and taken again 260
    // times, each delete naming the generation that its insert returned.
    // After rounds 100, 140 and 200 a fifth key of a full row of the lane is
    // refused, which returns the freed node to the free list; the next round
    // takes it again with the generation one above, and a delete naming the
    // old generation is stale
    begin
      bit [31:0] wrap_keys[LANES];
      bit [31:0] full_keys[LANES][5];
      notice_t previous[LANES];
      bit refused;
      int retaken;
      for (int l = 0; l < LANES; l++) begin
        int full_bucket;
        wrap_keys[l] = key_in_lane(l);
        do
          full_bucket = l * 256 + rng.below(256);
        while (full_bucket == hash_bucket(wrap_keys[l], model.seed) || full_bucket == bucket);
        for (int i = 0; i < 5; i++)
          full_keys[l][i] = key_in_bucket(full_bucket);
        for (int i = 0; i < 4; i++)
          send_command(make_insert(full_keys[l][i], rng.next128(), 0, 16'h0, 16'h0, 8191, 0));
      end
      wait_commands();
      refused = 0;
      retaken = 0;
      for (int round = 0; round < 260; round++) begin
        start = insert_log.size();
        for (int l = 0; l < LANES; l++)
          send_command(make_insert(wrap_keys[l], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0));
        wait_commands();
        for (int i = start; i < insert_log.size(); i++) begin
          notice_t w;
          w = insert_log[i];
          if (w.status != ST_OK)
            continue;
          if (refused && w.handle == previous[w.handle[10:9]].handle) begin
            notice_t old;
            old = previous[w.handle[10:9]];
            retaken++;
            if (w.info[7:0] != old.info[7:0] + 8'd1)
              fail($sformatf("node %0d taken after a row-full refusal with generation %0d, %0d before",
                             w.handle, w.info[7:0], old.info[7:0]));
            send_command(make_change(OP_DELETE, old.handle, old.info[7:0], old.action, 1));
          end
          previous[w.handle[10:9]] = w;
          send_command(make_change(OP_DELETE, w.handle, w.info[7:0], w.action, 1));
        end
        wait_commands();
        wait_cycles(150);
        refused = 0;
        if (round == 100 || round == 140 || round == 200) begin
          wait_cycles(model.free_slack);
          start = insert_log.size();
          for (int l = 0; l < LANES; l++)
            send_command(make_insert(full_keys[l][4], rng.next128(), 0, 16'h0, 16'h0, 8191, 0));
          wait_commands();
          for (int i = start; i < insert_log.size(); i++)
            if (insert_log[i].status != ST_ROW_FULL)
              fail($sformatf("insert of a fifth key into a full row answered with status %0d", insert_log[i].status));
          refused = 1;
        end
      end
      if (retaken != 3 * LANES)
        fail($sformatf("%0d of %0d nodes refused for a full row were taken by the next insert", retaken, 3 * LANES));
    end

    // timeouts 1 and 8,191
    insert_now(random_address_insert(rng.next32(), 0, 1, 0), n);
    insert_now(random_address_insert(rng.next32(), 0, 8191, 1), n);
    send_command(make_change(OP_REFRESH, n.handle, n.info[7:0], n.action, 8191));
    wait_cycles(16 * 4);
    settle_timer();

    // each output held not ready, with traffic. With responses held, every
    // walk has decided long before the wait ends, so lkreq_ready may not stay
    // low below the full window
    install_chains(16, 8191, chains);
    response_hold = 1;
    for (int i = 0; i < 120; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    wait_cycles(600);
    if (outstanding() != MAX_OUTSTANDING)
      fail($sformatf("%0d lookups outstanding with responses held and every walk decided, %0d expected",
                     outstanding(), MAX_OUTSTANDING));
    reg_read_check(R_STATUS);
    response_hold = 0;
    settle();
    notice_hold = 1;
    for (int i = 0; i < 60; i++) begin
      bit [127:0] address;
      int timeout;
      address = rng.next128();
      timeout = 1 + rng.below(3);
      send_command(make_insert(chains[i % 16].key, address, 96, 16'h0, 16'h0, timeout, rng.below(2)));
    end
    for (int i = 0; i < 100; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    wait_cycles(400);
    reg_read_check(R_STATUS);
    notice_hold = 0;
    settle();
    response_stall_percent = 50;
    notice_stall_percent = 60;
    for (int i = 0; i < 40; i++) begin
      bit [127:0] address;
      int prefix;
      int timeout;
      address = rng.next128();
      prefix = rng.range(0, 128);
      timeout = 1 + rng.below(5);
      send_command(make_insert(chains[i % 16].key, address, prefix, 16'h0, 16'h0, timeout, rng.below(2)));
    end
    for (int i = 0; i < 600; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    wait_commands();
    wait_lookups();
    wait_cycles(16 * 8);
    response_stall_percent = 0;
    notice_stall_percent = 0;
    settle_timer();
    for (int lane = 0; lane < LANES; lane++)
      expiries_behind_notices(lane);
  endtask

  // ------------------------------------------------------------------
  // hash: structured key sets under several seeds
  // ------------------------------------------------------------------

  task automatic test_hash();
    bit [31:0] keys[$];
    int load[int];
    int most;
    int full;
    int start;
    int bucket;
    notice_t n;
    watchdog_cycles = 60000;
    for (int round = 0; round < 4; round++) begin
      bit [63:0] seed;
      if (round == 0)
        power_on();
      else begin
        core_reset();
        wait_initialized();
      end
      seed = random_seed();
      configure(seed, TICK_PERIOD_RESET, 3'b111);
      reg_read_check(R_SEED_LO);
      reg_read_check(R_SEED_HI);

      // ports 16384 + 256k, and address indexes k, one protocol
      keys.delete();
      for (int k = 0; k < 64; k++)
        keys.push_back({8'd7, 16'(16384 + 256 * k), 8'd17});
      for (int k = 0; k < 64; k++)
        keys.push_back({8'(k), 16'd5060, 8'd6});
      load.delete();
      most = 0;
      foreach (keys[i]) begin
        bucket = hash_bucket(keys[i], seed);
        load[bucket] = load.exists(bucket) ? load[bucket] + 1 : 1;
        if (load[bucket] > most)
          most = load[bucket];
      end

      // 128 keys over 1,024 rows: a uniform hash puts five in one row with
      // probability C(128,5) / 1024^4, about 2.4e-4, so none may be full
      start = insert_log.size();
      foreach (keys[i])
        send_command(make_insert(keys[i], rng.next128(), 0, 16'h0, 16'h0, 8191, 0));
      wait_commands();
      full = 0;
      for (int i = start; i < insert_log.size(); i++)
        if (insert_log[i].status == ST_ROW_FULL)
          full++;
      $display("seed %016h: 128 structured keys, fullest row %0d, %0d refused as row full", seed, most, full);
      if (full > 0 || most > ROW_WAYS)
        fail($sformatf("structured keys crowd one row under seed %016h: %0d in one row", seed, most));
      foreach (keys[i])
        send_lookup(random_lookup(keys[i]));
      settle();

      // five keys that the hash puts in one row: the fifth is refused
      bucket = rng.below(LANES * 256);
      while (load.exists(bucket))
        bucket = rng.below(LANES * 256);
      keys.delete();
      for (int i = 0; i < 6; i++)
        keys.push_back(key_in_bucket(bucket));
      for (int i = 0; i < 5; i++)
        insert_now(make_insert(keys[i], rng.next128(), 0, 16'h0, 16'h0, 8191, 0), n);
      for (int i = 0; i < 6; i++)
        send_lookup(random_lookup(keys[i]));
      settle();
    end
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  // start a lookup, a command and a register access together
  task automatic traffic_burst(ref chain_t chains[$], input int lookups, input int commands);
    for (int i = 0; i < lookups; i++)
      lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
    for (int i = 0; i < commands; i++)
      send_command(random_insert(chains[rng.below(chains.size())].key, 8191));
  endtask

  // a read or a write of SCRATCH with a reset starting k edges after the one
  // that raised reg_req, counted in reg_clk edges or, with core_steps, in
  // core_clk edges
  task automatic reset_in_access(int which, bit write, int k, bit core_steps = 0);
    bit [31:0] old_value;
    bit [31:0] value;
    bit [31:0] got;
    bit [31:0] after;
    bit acknowledged;
    int waited;
    old_value = rng.next32();
    value = rng.next32();
    reg_write_value(R_SCRATCH, old_value);
    @(posedge reg_clk);
    reg_addr_next = R_SCRATCH;
    reg_write_next = write;
    reg_wdata_next = write ? value : rng.next32();
    @(posedge reg_clk);
    reg_req_next = 1'b1;
    acknowledged = 0;
    fork
      begin
        waited = 0;
        while (!acknowledged && waited < 4000) begin
          @(posedge reg_clk);
          waited++;
          if (reg_ack === 1'b1 && reg_rst_n && !reg_resetting) begin
            acknowledged = 1;
            got = reg_rdata;
          end
        end
        reg_req_next = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < 4000) begin
          @(posedge reg_clk);
          waited++;
        end
      end
      begin
        if (core_steps)
          repeat (k) @(posedge core_clk);
        else
          repeat (k) @(posedge reg_clk);
        if (which == 0)
          core_reset();
        else if (which == 1)
          reg_reset();
        else
          fork
            core_reset();
            reg_reset();
          join
      end
    join
    if (!acknowledged) begin
      fail($sformatf("access not completed across reset %0d at step %0d", which, k));
      return;
    end
    if (which != 1)
      wait_initialized();
    if (!write && got != old_value && !(which != 1 && got == 0))
      fail($sformatf("read of SCRATCH across reset %0d at step %0d gave %08h, expected %08h%s", which, k, got, old_value,
                     which != 1 ? " or 0" : ""));
    if (write && got != 0)
      fail($sformatf("reg_rdata %08h after a write across reset %0d", got, which));
    reg_access(0, R_SCRATCH, 0, after, 0);
    if (write && !(after == value || (which != 1 && after == 0)))
      fail($sformatf("write of SCRATCH across reset %0d at step %0d left %08h, expected %08h", which, k, after, value));
    if (!write && !(after == old_value || (which != 1 && after == 0)))
      fail($sformatf("read of SCRATCH across reset %0d at step %0d left %08h", which, k, after));
    model.scratch = after;
  endtask

  // an access whose fields are set during a reset and whose request rises
  // offset reg_clk edges after the reset is released (which 0 core, 1
  // register); one held through initialization completes after it
  task automatic access_after_reset(int which, bit write, int offset);
    bit [31:0] old_value;
    bit [31:0] value;
    bit [31:0] got;
    bit [31:0] after;
    bit [31:0] expected;
    longint requested;
    int waited;
    old_value = rng.next32();
    value = rng.next32();
    reg_write_value(R_SCRATCH, old_value);
    @(posedge reg_clk);
    reg_addr_next = R_SCRATCH;
    reg_write_next = write;
    reg_wdata_next = write ? value : rng.next32();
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
    got = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for an access %0d reg_clk cycles after reset %0d", offset, which));
    if (which == 0 && cyc <= quiet_until)
      fail($sformatf("access %0d reg_clk cycles after a core reset acknowledged during initialization", offset));
    reg_req_next = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 3000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck after an access %0d reg_clk cycles after reset %0d", offset, which));
    if (which == 0)
      wait_initialized();
    expected = write ? 0 : which == 0 ? 0 : old_value;
    if (got != expected)
      fail($sformatf("%s of SCRATCH %0d reg_clk cycles after reset %0d gave %08h, expected %08h",
                     write ? "write" : "read", offset, which, got, expected));
    reg_access(0, R_SCRATCH, 0, after, 0);
    expected = write ? value : which == 0 ? 0 : old_value;
    if (after != expected)
      fail($sformatf("%s of SCRATCH %0d reg_clk cycles after reset %0d left %08h, expected %08h",
                     write ? "write" : "read", offset, which, after, expected));
    model.scratch = after;
  endtask

  // random traffic of random length, then a reset of each domain alone or of
  // both with a random skew, at the minimum length, with an identity read in
  // flight; after it the block must hold its reset values and work
  task automatic random_resets(int count);
    chain_t chains[$];
    exi_node live[$];
    int which;
    int skew;
    int length;
    bit [31:0] identity;
    bit [63:0] seed;
    int tick;
    for (int round = 0; round < count; round++) begin
      if (round == 0 || !model.ctrl[1]) begin
        seed = random_seed();
        tick = 16 + rng.below(48);
        configure(seed, tick, 3'b111);
        install_chains(4 + rng.below(8), 8191, chains);
      end
      response_stall_percent = 0;
      if (rng.below(3) == 0)
        response_stall_percent = rng.below(60);
      notice_stall_percent = 0;
      if (rng.below(3) == 0)
        notice_stall_percent = rng.below(60);
      length = rng.below(600);
      for (int step = 0; step < length; step++) begin
        @(posedge core_clk);
        if (lookup_queue.size() < 4 && rng.below(100) < 70)
          lookup_queue.push_back(chain_lookup_any_depth(chains[rng.below(chains.size())]));
        if (command_queue.size() < 2 && rng.below(100) < 10) begin
          chain_t ch;
          model.live_nodes(live);
          ch = chains[rng.below(chains.size())];
          case (rng.below(4))
            0: begin
                 int timeout;
                 timeout = 1 + rng.below(20);
                 send_command(make_insert(ch.key, ch.address1, ch.prefix1, ch.port1, ch.mask1, timeout, rng.below(2)));
               end
            1: if (live.size() > 0) begin
                 exi_node m;
                 m = live[rng.below(live.size())];
                 send_command(make_change(OP_DELETE, m.handle, m.generation, m.action, 1));
               end
            2: if (live.size() > 0) begin
                 exi_node m;
                 m = live[rng.below(live.size())];
                 send_command(make_change(OP_REFRESH, m.handle, m.generation, m.action, 1 + rng.below(20)));
               end
            default: send_command(random_insert(ch.key, 8191));
          endcase
        end
      end
      which = rng.below(3);
      skew = rng.range(-12, 12);
      fork
        reg_access(0, R_ID, 0, identity, 0);
        begin
          wait_cycles(rng.below(40));
          if (which == 0)
            core_reset();
          else if (which == 1)
            reg_reset();
          else
            fork
              begin
                wait_cycles(skew > 0 ? skew : 0);
                core_reset();
              end
              begin
                wait_cycles(skew < 0 ? -skew : 0);
                reg_reset();
              end
            join
        end
      join
      if (identity != ID_VALUE)
        fail($sformatf("ID read across reset %0d gave %08h", which, identity));
      if (verbose_resets)
        $display("random reset %0d at cycle %0d: %0d cycles of traffic, reset %0d, skew %0d", round, cyc, length, which,
                 skew);
      response_stall_percent = 0;
      notice_stall_percent = 0;
      if (which != 1) begin
        wait_initialized();
        reg_read_check(R_CTRL);
        reg_read_check(R_TICK_PERIOD);
        reg_read_check(R_SEED_LO);
        reg_read_check(R_SEED_HI);
        reg_read_check(R_SCRATCH);
        reg_read_check(R_LIVE_COUNT);
        reg_read_check(R_WHEEL_TIME);
        reg_read_check(R_STATUS);
      end
      else begin
        reg_read_check(R_CTRL);
        reg_read_check(R_LIVE_COUNT);
        settle();
      end
    end
    settle();
  endtask

  // a CTRL write with no traffic, where lkreq_ready and cmd_ready show the old
  // bits at the fifth core_clk edge after the reg_clk edge that takes the
  // request and the new ones at the sixth
  task automatic ctrl_write_timed(bit [2:0] value);
    bit [2:0] old_bits;
    old_bits = model.ctrl[2:0];
    fork
      reg_write_value(R_CTRL, {29'h0, value});
      begin
        realtime taken;
        longint first;
        do
          @(posedge reg_clk);
        while (reg_req !== 1'b1);
        taken = $realtime;
        @(posedge core_clk);
        // a core_clk edge at the same instant does not see the request yet
        if ($realtime == taken)
          @(posedge core_clk);
        first = cyc;
        while (cyc < first + 4)
          @(posedge core_clk);
        if (lkreq_ready !== old_bits[0] || cmd_ready !== old_bits[1])
          fail($sformatf("CTRL %03b to %03b: lkreq_ready %b and cmd_ready %b at the fifth core_clk edge after the request",
                         old_bits, value, lkreq_ready, cmd_ready));
        @(posedge core_clk);
        if (lkreq_ready !== value[0] || cmd_ready !== value[1])
          fail($sformatf("CTRL %03b to %03b: lkreq_ready %b and cmd_ready %b at the sixth core_clk edge after the request",
                         old_bits, value, lkreq_ready, cmd_ready));
      end
    join
  endtask

  task automatic test_resets();
    chain_t chains[$];
    bit [31:0] data;
    watchdog_cycles = 400000;
    verbose_resets = $test$plusargs("verbose_resets");
    power_on(1);
    reg_read_check(R_ID);
    reg_read_check(R_CTRL);
    reg_read_check(R_TICK_PERIOD);
    reg_read_check(R_SEED_LO);
    reg_read_check(R_WHEEL_TIME);
    reg_read_check(R_SCRATCH);
    reg_read_check(R_STATUS);
    reg_read_check(8'h0c);
    reg_read_check(8'hff);
    reg_write_value(8'h40, rng.next32());
    reg_read_check(8'h40);

    // a STATUS write without bit 1 changes nothing, and a BIST start in
    // functional mode is ignored
    reg_write_value(R_STATUS, 32'hffff_fffd);
    reg_read_check(R_STATUS);
    reg_write_value(R_BIST_CTRL, 32'h1);
    reg_read_value(R_BIST_CTRL, data);
    if (data != 0)
      fail($sformatf("BIST_CTRL reads %08h after a start written in functional mode", data));
    wait_cycles(100);
    reg_read_check(R_STATUS);
    configure(random_seed(), 16, 3'b111);
    install_chains(16, 8191, chains);

    // register reset alone in mid-traffic: the table and the ports go on
    reg_write_value(R_SCRATCH, rng.next32());
    traffic_burst(chains, 300, 20);
    wait_cycles(rng.below(100));
    reg_reset();
    reg_read_check(R_SCRATCH);
    reg_read_check(R_CTRL);
    settle();

    // core reset alone in mid-traffic, then a lookup, a command and a
    // register access from the first cycle after it
    traffic_burst(chains, 300, 20);
    wait_cycles(50 + rng.below(100));
    core_reset();
    traffic_burst(chains, 10, 4);
    reg_write_value(R_CTRL, 32'h7);
    wait_initialized();
    settle();
    reg_read_check(R_LIVE_COUNT);
    reg_read_check(R_STATUS);
    reg_read_check(R_TICK_PERIOD);
    reg_read_check(R_SEED_LO);
    reg_read_check(R_SEED_HI);
    reg_read_check(R_SCRATCH);

    // both together, from traffic
    install_chains(8, 8191, chains);
    traffic_burst(chains, 300, 20);
    wait_cycles(rng.below(200));
    fork
      core_reset();
      reg_reset();
    join
    traffic_burst(chains, 10, 4);
    reg_write_value(R_CTRL, 32'h7);
    settle();
    reg_read_check(R_LIVE_COUNT);

    // after a core reset, the ready outputs follow CTRL writes at the stated
    // delay, rising and falling
    for (int round = 0; round < 6; round++) begin
      core_reset();
      wait_initialized();
      case (round % 3)
        0: begin
          ctrl_write_timed(3'b011);
          ctrl_write_timed(3'b000);
        end
        1: begin
          ctrl_write_timed(3'b001);
          ctrl_write_timed(3'b011);
        end
        default: begin
          ctrl_write_timed(3'b110);
          ctrl_write_timed(3'b111);
        end
      endcase
    end

    // each reset in each reg_clk cycle of a read and of a write
    for (int which = 0; which < 3; which++)
      for (int write = 0; write < 2; write++)
        for (int k = 0; k < 12; k++)
          reset_in_access(which, write, k);

    // a core reset alone and with a register reset in each core_clk cycle
    // of a read and of a write
    for (int which = 0; which < 3; which += 2)
      for (int write = 0; write < 2; write++)
        for (int k = 0; k < 8 * 9; k++)
          reset_in_access(which, write, k, 1);

    // a register access from the first reg_clk cycle after a register reset
    reg_reset();
    reg_write_value(R_SCRATCH, 32'h1234_5678);
    reg_read_check(R_SCRATCH);

    // requests rising in each of the first reg_clk cycles after a release,
    // and about the end of initialization after a core reset
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 6; offset++) begin
        access_after_reset(1, write, offset);
        access_after_reset(0, write, offset);
      end
      for (int offset = INIT_CYCLES / 8 - 3; offset < INIT_CYCLES / 8 + 4; offset++)
        access_after_reset(0, write, offset);
    end

    reg_write_value(R_CTRL, 32'h7);
    install_chains(4, 8191, chains);
    traffic_burst(chains, 50, 4);
    settle();

    // from random states
    random_resets(16);
    $display("core resets %0d, %0d of them at %0d cycles; register resets %0d, %0d of them at %0d cycles",
             core_resets_applied, core_resets_at_minimum, CORE_RESET_MIN, reg_resets_applied, reg_resets_at_minimum,
             REG_RESET_MIN);
    if (core_resets_at_minimum != core_resets_applied || reg_resets_at_minimum != reg_resets_applied)
      fail("a reset of the resets run is longer than its minimum");
  endtask

  // ------------------------------------------------------------------
  // MBIST
  // ------------------------------------------------------------------

  function automatic string macro_target(int index);
    if (index < 4)
      return $sformatf("u_queue%0d", index);
    if (index < 8)
      return $sformatf("u_lane%0d u_master", index - 4);
    if (index < 16)
      return $sformatf("u_lane%0d %s", (index - 8) / 2, (index - 8) % 2 == 0 ? "u_node_a" : "u_node_b");
    return "u_wheel";
  endfunction

  function automatic int macro_width(int index);
    if (index < 4)
      return 46;
    if (index < 8)
      return 128;
    if (index < 16)
      return 256;
    return 32;
  endfunction

  // a core reset into MBIST, a March, and its result
  task automatic run_march(int fault, output int cycles);
    bit [31:0] data;
    longint started;
    core_reset(CORE_RESET_MIN, 1);
    wait_initialized();
    if (fault >= 0) begin
      exi_fault_pkg::target = macro_target(fault);
      exi_fault_pkg::word = rng.below(fault < 4 ? 32 : 256);
      exi_fault_pkg::bit_index = rng.below(macro_width(fault));
      exi_fault_pkg::value = rng.below(2);
      exi_fault_pkg::enable = 1'b1;
    end
    reg_read_check(R_STATUS);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail high old_value the March");
    started = cyc;
    reg_write_value(R_BIST_CTRL, 32'h1);
    reg_read_value(R_BIST_CTRL, data);
    if (data != 32'h1 && bist_done !== 1'b1)
      fail($sformatf("BIST_CTRL reads %08h while the March runs", data));
    while (bist_done !== 1'b1 && cyc < started + BIST_CYCLES_MAX + 2000)
      @(posedge core_clk);
    if (bist_done !== 1'b1)
      fail("bist_done not high within 12,000 cycles of the start");
    reg_read_value(R_BIST_CYCLES, data);
    cycles = int'(data);
    if (data == 0 || data > cyc - started)
      fail($sformatf("BIST_CYCLES %0d against %0d cycles seen from the start write", data, cyc - started));
    reg_read_value(R_BIST_FAIL, data);
    if (fault < 0 && (data != 0 || bist_fail !== 1'b0))
      fail($sformatf("BIST_FAIL %05h and bist_fail %b without a fault", data, bist_fail));
    if (fault >= 0 && (data != 32'(1) << fault || bist_fail !== 1'b1))
      fail($sformatf("fault in macro %0d (%s): BIST_FAIL %05h bist_fail %b", fault, macro_target(fault), data,
                     bist_fail));
    reg_read_value(R_BIST_CTRL, data);
    if (data != 0)
      fail($sformatf("BIST_CTRL reads %08h after the March", data));

    // a second start after the March is ignored
    reg_write_value(R_BIST_CTRL, 32'h1);
    reg_read_value(R_BIST_CTRL, data);
    if (data != 0)
      fail($sformatf("BIST_CTRL reads %08h after a start written once the March had ended", data));
    reg_read_check(R_STATUS);
    exi_fault_pkg::enable = 1'b0;
  endtask

  task automatic test_mbist();
    chain_t chains[$];
    int cycles;
    int most;
    watchdog_cycles = 100000;
    power_on();
    configure(random_seed(), 16, 3'b111);
    install_chains(6, 8191, chains);
    traffic_burst(chains, 200, 10);
    wait_cycles(40);

    // a clean March, entered through a core reset with traffic in flight
    run_march(-1, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    if (cycles > BIST_CYCLES_MAX)
      fail($sformatf("March took %0d cycles, at most 12,000 promised", cycles));

    // a stuck bit in each macro in turn
    for (int fault = 0; fault < BIST_MACROS; fault++)
      run_march(fault, cycles);

    // leave through a core reset: the table is empty and works
    core_reset(CORE_RESET_MIN, 0);
    traffic_burst(chains, 20, 0);
    wait_initialized();
    configure(random_seed(), 16, 3'b111);
    settle();
    install_chains(16, 8191, chains);
    traffic_burst(chains, 400, 20);
    quiet_count_check("after leaving MBIST");
    reg_read_check(R_STATUS);
  endtask

  // ------------------------------------------------------------------
  // random mixed traffic
  // ------------------------------------------------------------------

  task automatic test_random();
    chain_t chains[$];
    exi_node live[$];
    int tick;
    watchdog_cycles = 60000;
    power_on();
    tick = 16 + rng.below(24);
    configure(random_seed(), tick, 3'b111);
    for (int i = 0; i < 24; i++)
      chains.push_back(make_chain(key_in_lane(i % LANES)));
    if (model.verbose)
      foreach (chains[i])
        $display("random key %08h", chains[i].key);
    for (int step = 0; step < 6000; step++) begin
      @(negedge core_clk);
      if (step % 500 == 0) begin
        response_stall_percent = 0;
        if (rng.below(3) == 0)
          response_stall_percent = rng.below(80);
        notice_stall_percent = 0;
        if (rng.below(3) == 0)
          notice_stall_percent = rng.below(80);
      end
      if (lookup_queue.size() < 4 && rng.below(100) < 80) begin
        chain_t ch;
        ch = chains[rng.below(chains.size())];
        lookup_queue.push_back(chain_lookup(ch, rng.range(1, 3)));
      end
      if (command_queue.size() < 2 && rng.below(100) < 12) begin
        int choice;
        choice = rng.below(100);
        model.live_nodes(live);
        if (choice < 55 || live.size() == 0) begin
          chain_t ch;
          int form;
          bit [127:0] address;
          int timeout;
          ch = chains[rng.below(chains.size())];
          form = rng.below(3);
          if (form == 2)
            address = rng.next128();
          timeout = 1 + rng.below(30);
          case (form)
            0: send_command(make_insert(ch.key, ch.address1, ch.prefix1, ch.port1, ch.mask1, timeout, rng.below(2)));
            1: send_command(make_insert(ch.key, ch.address2, ch.prefix2, ch.port2, 16'hffff, timeout, rng.below(2)));
            default: send_command(make_insert(ch.key, address, 0, 16'h0, 16'h0, timeout, rng.below(2)));
          endcase
        end
        else if (choice < 75) begin
          exi_node m;
          m = live[rng.below(live.size())];
          send_command(make_change(OP_DELETE, m.handle, m.generation, m.action, 1));
        end
        else if (choice < 93) begin
          exi_node m;
          m = live[rng.below(live.size())];
          send_command(make_change(OP_REFRESH, m.handle, m.generation, m.action, 1 + rng.below(30)));
        end
        else if (choice < 97) begin
          exi_node m;
          m = live[rng.below(live.size())];
          send_command(make_change(OP_DELETE, m.handle, m.generation ^ 8'(1 + rng.below(255)), m.action, 1));
        end
        else begin
          int handle;
          bit [7:0] generation;
          handle = rng.below(2048);
          generation = 8'(rng.next32());
          send_command(make_change(OP_INVALID, handle, generation, new_action(), rng.below(8192)));
        end
      end
      if (step % 1500 == 700)
        reg_read_check(R_LIVE_COUNT);
      if (step % 500 == 0)
        reg_read_check(R_WHEEL_TIME);
    end
    response_stall_percent = 0;
    notice_stall_percent = 0;
    settle();

    // everything expires, then the idle wheel keeps its period
    wait_table_empty(40000);
    settle_timer();
    wait_wheel_drained();
    wheel_progress(20);
    reg_read_check(R_LIVE_COUNT);
    reg_read_check(R_STATUS);

    // one-shot nodes consumed on the idle table, some by two lookups at once,
    // and the count as soon as the bound after the last match has passed
    begin
      chain_t picked[$];
      for (int i = 0; i < 6; i++) begin
        chain_t ch;
        ch = chains[rng.below(chains.size())];
        picked.push_back(ch);
        send_command(make_insert(ch.key, ch.address1, ch.prefix1, ch.port1, ch.mask1, 8191, 1));
      end
      send_command(make_insert(picked[0].key, rng.next128(), 0, 16'h0, 16'h0, 8191, 0));
      wait_commands();
      @(negedge core_clk);
      foreach (picked[i])
        for (int j = 0; j <= i % 2; j++)
          send_lookup(chain_lookup(picked[i], 1));
      quiet_count_check("after the last consumptions of random");
    end
  endtask

  // the wheel time and the core cycles at which the register task raised the
  // request and saw the acknowledge; the block samples the time at one core
  // edge between the two, after both stages of the request's synchronizer
  // and before both of the acknowledge's
  task automatic wheel_read(output bit [15:0] time_read, output longint requested, output longint acknowledged);
    bit [31:0] data;
    fork
      reg_read_value(R_WHEEL_TIME, data);
      begin
        int waited;
        waited = 0;
        requested = cyc;
        @(posedge reg_clk);
        while (reg_req !== 1'b1 && waited < 3000) begin
          requested = cyc;
          @(posedge reg_clk);
          waited++;
        end
        while (reg_ack !== 1'b1 && waited < 6000) begin
          @(posedge reg_clk);
          waited++;
        end
        acknowledged = cyc;
      end
    join
    time_read = data[15:0];
  endtask

  // an idle wheel steps at least the ticks that surely lie between the two
  // samples, less one, and at most the ticks of the widest window, plus one
  task automatic check_wheel_steps(string what, bit [15:0] first, longint first_requested, longint first_acknowledged,
                                   bit [15:0] last, longint last_requested, longint last_acknowledged, int period);
    longint stepped;
    longint low;
    longint high;
    stepped = longint'(16'(last - first));
    low = (last_requested - first_acknowledged) / period - 1;
    high = (last_acknowledged - first_requested + period - 1) / period + 1;
    $display("%s: wheel time %0d to %0d, %0d ticks of %0d cycles, %0d to %0d allowed, reads in %0d..%0d and %0d..%0d",
             what, first, last, stepped, period, low, high, first_requested, first_acknowledged, last_requested,
             last_acknowledged);
    if (stepped < low || stepped > high)
      fail($sformatf("%s: wheel went from %0d to %0d, %0d ticks of %0d cycles where %0d to %0d lie between the reads",
                     what, first, last, stepped, period, low, high));
  endtask

  // the wheel advances when nothing else runs
  task automatic wheel_progress(int ticks);
    bit [15:0] first;
    bit [15:0] last;
    longint first_requested;
    longint first_acknowledged;
    longint last_requested;
    longint last_acknowledged;
    int period;
    period = model.effective_period();
    wheel_read(first, first_requested, first_acknowledged);
    wait_cycles(ticks * period);
    wheel_read(last, last_requested, last_acknowledged);
    check_wheel_steps($sformatf("idle wheel over %0d periods", ticks), first, first_requested, first_acknowledged, last,
                      last_requested, last_acknowledged, period);
  endtask

  // backed-up ticks drain until the wheel time is within one tick of the
  // model's bound at the read's request. Each of them needs one sweep, and a
  // sweep ends within 512 cycles, the shortest period at which the interface
  // promises the one-tick expiry window, so the wait allows 512 cycles a tick.
  task automatic wait_wheel_drained();
    bit [15:0] now;
    longint requested;
    longint acknowledged;
    longint behind;
    longint start;
    longint limit;
    start = cyc;
    wheel_read(now, requested, acknowledged);
    behind = model.wheel_high(requested) - 1 - longint'(now);
    limit = ((behind > 0 ? behind : 0) + 1) * 512;
    while (behind > 0 && cyc < start + limit) begin
      wheel_read(now, requested, acknowledged);
      behind = model.wheel_high(requested) - 1 - longint'(now);
    end
    $display("wheel drained: time %0d against a bound of %0d, %0d cycles of at most %0d", now,
             model.wheel_high(requested), cyc - start, limit);
    if (behind > 0)
      fail($sformatf("wheel time %0d still %0d ticks behind its bound %0d after %0d cycles", now, behind,
                     model.wheel_high(requested), cyc - start));
  endtask

  // ticks back up at the shortest period while nodes fall due behind a
  // stalled notice port; once they have drained, every node has expired once
  // and the wheel has stepped every tick
  task automatic tick_backlog();
    bit [15:0] actions[$];
    notice_t nodes[$];
    bit [15:0] first;
    bit [15:0] during;
    bit [15:0] last;
    longint first_requested;
    longint first_acknowledged;
    longint requested;
    longint acknowledged;
    longint last_requested;
    longint last_acknowledged;
    longint behind;
    longint start;
    int period;
    int missing;
    period = model.effective_period();
    if (period != TICK_PERIOD_MIN)
      fail($sformatf("tick backlog at a period of %0d cycles", period));
    wait_wheel_drained();
    wheel_read(first, first_requested, first_acknowledged);

    // two or three nodes due in each of some 40 slots
    for (int i = 0; i < 48; i++) begin
      command_t c;
      bit [31:0] key;
      bit [127:0] address;
      key = key_in_lane(i % LANES);
      address = rng.next128();
      c = make_insert(key, address, 0, 16'h0, 16'h0, 40 + i / 2, rng.below(2));
      actions.push_back(c.action);
      send_command(c);
    end
    wait_commands();
    foreach (actions[i]) begin
      notice_t n;
      notice_of(actions[i], n);
      nodes.push_back(n);
    end

    // the notice port held, then stalled
    notice_stall_percent = 100;
    wait_cycles(100 * period);
    notice_stall_percent = 80;
    wait_cycles(40 * period);
    wheel_read(during, requested, acknowledged);
    behind = model.wheel_high(requested) - 1 - longint'(during);
    $display("tick backlog: wheel time %0d, %0d ticks behind the bound", during, behind);
    if (behind < 20)
      fail($sformatf("tick backlog: wheel time %0d only %0d ticks behind its bound", during, behind));
    notice_stall_percent = 0;
    wait_wheel_drained();

    // one expired notice for each node
    start = cyc;
    do begin
      wait_cycles(period);
      missing = 0;
      foreach (nodes[i])
        if (expired_time(nodes[i].handle, nodes[i].action, command_accept_cycle[int'(actions[i])]) < 0)
          missing++;
    end while (missing > 0 && cyc < start + nodes.size() * 512);
    foreach (nodes[i]) begin
      int seen;
      seen = 0;
      foreach (expired_log[j])
        if (expired_log[j].handle == nodes[i].handle && expired_log[j].action == nodes[i].action &&
            expired_log_cycles[j] > command_accept_cycle[int'(actions[i])])
          seen++;
      if (seen != 1)
        fail($sformatf("tick backlog: node %0d due in the backlog expired %0d times", nodes[i].handle, seen));
    end
    settle_timer();

    // none is lost
    wheel_read(last, last_requested, last_acknowledged);
    check_wheel_steps("wheel over the backlog", first, first_requested, first_acknowledged, last, last_requested,
                      last_acknowledged, period);
  endtask

  task automatic wait_table_empty(int limit);
    bit [31:0] count;
    longint start;
    start = cyc;
    count = 1;
    while (count != 0 && cyc < start + limit) begin
      reg_read_value(R_LIVE_COUNT, count);
      wait_cycles(200);
    end
    if (count != 0)
      fail($sformatf("%0d expectations still live %0d cycles after the last insert", count, limit));
  endtask

  // ------------------------------------------------------------------
  // command port rate
  // ------------------------------------------------------------------

  // a batch offered back to back from an idle block; commands per 1,000
  // cycles over the whole batch and over its second half
  task automatic command_batch(string what, command_t batch[$], output int whole, output int sustained);
    longint first;
    longint middle;
    longint last;
    bit [31:0] status;
    do
      reg_read_value(R_STATUS, status);
    while (!status[2]);
    foreach (batch[i])
      send_command(batch[i]);
    wait_commands();
    first = command_accept_cycle[int'(batch[0].action)];
    middle = command_accept_cycle[int'(batch[batch.size() / 2].action)];
    last = command_accept_cycle[int'(batch[$].action)];
    whole = int'((longint'(batch.size() - 1) * 1000) / (last - first));
    sustained = int'((longint'(batch.size() - 1 - batch.size() / 2) * 1000) / (last - middle));
    $display("%0d %s in %0d cycles: %0d per 1,000 cycles, %0d over the second half", batch.size(), what,
             last - first, whole, sustained);
  endtask

  task automatic check_command_rate(string figure, string what, command_t batch[$], int least, int most = 1000);
    int whole;
    int sustained;
    command_batch(what, batch, whole, sustained);
    $display("FIGURE %s %0d", figure, whole);
    if (whole < least || whole > most)
      fail($sformatf("%s accepted at %0d per 1,000 cycles, %0d to %0d specified", what, whole, least, most));
  endtask

  // each batch of the command rate table of the interface, offered back to
  // back with no lookup and the notice port ready
  task automatic test_commands();
    command_t batch[$];
    exi_node live[$];
    watchdog_cycles = 40000;
    power_on();
    configure(random_seed(), TICK_PERIOD_RESET, 3'b111);

    // answered by the command path, or at the read-ahead of a dead node
    for (int i = 0; i < 64; i++)
      batch.push_back(random_invalid());
    check_command_rate("commands_invalid_per_kcycle", "invalid commands", batch, 250, 250);
    batch.delete();
    for (int i = 0; i < 64; i++)
      batch.push_back(random_delete(i % LANES));
    check_command_rate("commands_dead_per_kcycle", "deletes of free nodes, lanes in turn", batch, 166, 167);
    batch.delete();
    for (int i = 0; i < 64; i++)
      batch.push_back(random_delete(2));
    check_command_rate("commands_dead_lane_per_kcycle", "deletes of free nodes in one lane", batch, 142, 143);

    // carried out, each with a wheel edit
    batch.delete();
    for (int i = 0; i < 128; i++) begin
      bit [31:0] key;
      bit [127:0] address;
      key = key_in_lane(i % LANES);
      address = rng.next128();
      batch.push_back(make_insert(key, address, 0, 16'(rng.next32()), 16'h0, 7000 + i, 0));
    end
    check_command_rate("inserts_per_kcycle", "inserts, lanes in turn, slots in turn", batch, 110);
    batch.delete();
    for (int i = 0; i < 128; i++) begin
      bit [31:0] key;
      bit [127:0] address;
      key = key_in_lane(i % LANES);
      address = rng.next128();
      batch.push_back(make_insert(key, address, 0, 16'(rng.next32()), 16'h0, 8191, 0));
    end
    check_command_rate("inserts_slot_per_kcycle", "inserts, lanes in turn, one slot", batch, 55);
    batch.delete();
    for (int i = 0; i < 128; i++) begin
      bit [31:0] key;
      bit [127:0] address;
      key = key_in_lane(1);
      address = rng.next128();
      batch.push_back(make_insert(key, address, 0, 16'(rng.next32()), 16'h0, 6000 + i, 0));
    end
    check_command_rate("inserts_lane_per_kcycle", "inserts in one lane, slots in turn", batch, 55);
    model.live_nodes(live);
    shuffle_nodes(live);
    batch.delete();
    for (int i = 0; i < 128; i++)
      batch.push_back(make_change(OP_REFRESH, live[i].handle, live[i].generation, live[i].action, 8000));
    check_command_rate("refreshes_per_kcycle", "refreshes", batch, 30);
    model.live_nodes(live);
    shuffle_nodes(live);
    batch.delete();
    for (int i = 0; i < 128; i++)
      batch.push_back(make_change(OP_DELETE, live[i].handle, live[i].generation, live[i].action, 1));
    check_command_rate("deletes_per_kcycle", "deletes", batch, 38);
    settle();
  endtask
