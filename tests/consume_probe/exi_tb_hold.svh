  function automatic bit hold_known(bit [15:0] action);
    return notice_by_action.exists(int'(action)) && notice_by_action[int'(action)].status == ST_OK;
  endfunction

  function automatic command_t hold_change(bit [1:0] opcode, bit [15:0] action, int timeout);
    notice_t n;
    n = notice_by_action[int'(action)];
    return make_change(opcode, n.handle, n.info[7:0], action, timeout);
  endfunction

  // a one-shot node, consumed by a lookup offset cycles after its insert's notice
  task automatic hold_victim(bit [31:0] key, int offset, output longint offered);
    notice_t shot;
    bit [127:0] address;
    address = rng.next128();
    insert_now(make_insert(key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
    wait_cycles(offset);
    offered = cyc;
    send_lookup(make_lookup(key, address, 16'h0));
  endtask

  // commands: every lane deletes the oldest node of a 200-node chain, so that each delete walks 199 nodes, and
  // refreshes fill the wheel edit queues with moves. The one-shot node heads a 150-node chain in lane 0 and is
  // consumed during lane 0's delete, while lookups of its key that match nothing hold its lock
  task automatic test_hold_commands();
    bit [31:0] chain_keys[LANES];
    bit [15:0] chain[LANES][$];
    bit [31:0] victim_key;
    watchdog_cycles = 4000000;
    power_on();
    configure({rng.next32(), rng.next32()}, TICK_PERIOD_RESET, 3'b111);
    victim_key = key_in_lane(0);
    for (int i = 0; i < 150; i++)
      send_command(make_insert(victim_key, rng.next128(), 128, 16'h0, 16'hffff, 8191, 0));
    for (int l = 0; l < LANES; l++) begin
      chain_keys[l] = key_in_lane(l);
      for (int i = 0; i < 200; i++) begin
        command_t c;
        c = make_insert(chain_keys[l], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
        chain[l].push_back(c.action);
        send_command(c);
      end
    end
    wait_commands();
    for (int round = 0; round < 48; round++) begin
      notice_t shot;
      bit [127:0] address;
      command_t lane0_delete;
      command_t lane0_refresh;
      longint round_start;
      address = rng.next128();
      insert_now(make_insert(victim_key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
      round_start = cyc;
      for (int l = 1; l < LANES; l++) begin
        command_t c;
        send_command(hold_change(OP_DELETE, chain[l].pop_front(), 1));
        c = make_insert(chain_keys[l], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
        chain[l].push_back(c.action);
        send_command(c);
        send_command(hold_change(OP_REFRESH, chain[l][chain[l].size() / 2 + rng.below(8)], 8191));
      end
      for (int i = 0; i < 3; i++) begin
        lane0_refresh = hold_change(OP_REFRESH, chain[0][chain[0].size() / 2 + i], 8191);
        send_command(lane0_refresh);
      end
      lane0_delete = hold_change(OP_DELETE, chain[0].pop_front(), 1);
      send_command(lane0_delete);
      begin
        command_t c;
        c = make_insert(chain_keys[0], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
        chain[0].push_back(c.action);
        send_command(c);
      end
      // the delete follows the last refresh of lane 0 at once
      while (!(notice_cycle_by_action.exists(int'(lane0_refresh.action)) &&
               notice_cycle_by_action[int'(lane0_refresh.action)] > round_start))
        @(posedge core_clk);
      wait_cycles(rng.below(650));
      send_lookup(make_lookup(victim_key, address, 16'h0));
      for (int i = 0; i < 3; i++) begin
        wait_cycles(20 + rng.below(200));
        send_lookup(make_lookup(victim_key, rng.next128(), 16'h0));
      end
      settle();
    end
  endtask

  // commands, spread: six rounds of delete, insert and refresh in every lane queued at once, and the one-shot
  // node consumed 40 to 440 cycles later, so that its wheel edit waits behind the 199-node deletes' micro-jobs
  task automatic test_hold_commands_spread();
    bit [31:0] chain_keys[LANES];
    bit [15:0] chain[LANES][$];
    bit [31:0] victim_key;
    watchdog_cycles = 2000000;
    power_on();
    configure({rng.next32(), rng.next32()}, TICK_PERIOD_RESET, 3'b111);
    for (int l = 0; l < LANES; l++) begin
      chain_keys[l] = key_in_lane(l);
      for (int i = 0; i < 200; i++) begin
        command_t c;
        c = make_insert(chain_keys[l], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
        chain[l].push_back(c.action);
        send_command(c);
      end
    end
    wait_commands();
    victim_key = key_in_lane(0);
    for (int round = 0; round < 32; round++) begin
      notice_t shot;
      bit [127:0] address;
      address = rng.next128();
      insert_now(make_insert(victim_key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
      for (int i = 0; i < 6; i++)
        for (int l = 0; l < LANES; l++) begin
          command_t c;
          send_command(hold_change(OP_DELETE, chain[l].pop_front(), 1));
          c = make_insert(chain_keys[l], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
          chain[l].push_back(c.action);
          send_command(c);
          send_command(hold_change(OP_REFRESH, chain[l][chain[l].size() / 2 + rng.below(8)], 8191));
        end
      wait_cycles(40 + rng.below(400));
      send_lookup(make_lookup(victim_key, address, 16'h0));
      settle();
    end
  endtask

  // expiries: the shortest tick, 1,200 nodes spread over the wheel, and in every lane a 120-node chain whose
  // oldest node falls due first, so that every expiry walks the chain while one-shot nodes are consumed
  task automatic test_hold_expiries();
    bit [15:0] filler[$];
    bit [15:0] chain[LANES][$];
    bit [31:0] victim_key;
    longint offered;
    watchdog_cycles = 2000000;
    power_on();
    configure({rng.next32(), rng.next32()}, 16, 3'b111);
    for (int i = 0; i < 300; i++)
      for (int l = 0; l < LANES; l++) begin
        command_t c;
        c = make_insert(key_in_lane(l), rng.next128(), 128, 16'h0, 16'hffff, 7000 + rng.below(1000), 0);
        filler.push_back(c.action);
        send_command(c);
      end
    wait_commands();
    victim_key = key_in_lane(0);
    for (int round = 0; round < 2; round++) begin
      bit [31:0] now;
      bit [31:0] first_due;
      reg_read_value(R_WHEEL_TIME, now);
      // four nodes of each lane fall due a tick, the oldest of each chain first
      for (int l = 0; l < LANES; l++) begin
        bit [31:0] key;
        key = key_in_lane(l);
        for (int i = 0; i < 120; i++) begin
          command_t c;
          c = make_insert(key, rng.next128(), 128, 16'h0, 16'hffff, 400 + i / 4, 0);
          chain[l].push_back(c.action);
          send_command(c);
        end
      end
      wait_commands();
      first_due = now + 400;
      do
        reg_read_value(R_WHEEL_TIME, now);
      while (now < first_due - 2);
      $display("hold_expiries: round %0d, wheel time %0d, first chain node due at %0d", round, now, first_due);
      for (int trial = 0; trial < 30; trial++)
        hold_victim(victim_key, 100 + rng.below(200), offered);
      settle();
    end
  endtask

  // consuming lookups: lane 0 full of one-shot nodes of distinct keys, consumed back to back, so that the
  // unlink of context 3 waits behind the lower contexts. An insert and a node falling due show it at the ports
  task automatic test_hold_lower();
    bit [31:0] keys[$];
    bit [127:0] addresses[$];
    bit [15:0] actions[$];
    notice_t due;
    notice_t late;
    command_t probe_insert;
    longint stream_start;
    longint stream_end;
    longint insert_offered;
    bit [31:0] now;
    watchdog_cycles = 2000000;
    power_on();
    configure({rng.next32(), rng.next32()}, 800, 3'b111);
    while (actions.size() < 506) begin
      command_t c;
      bit [31:0] k;
      k = key_in_lane(0);
      c = make_insert(k, rng.next128(), 128, 16'h0, 16'h0, 8191, 1);
      keys.push_back(k);
      addresses.push_back(c.raddr);
      actions.push_back(c.action);
      send_command(c);
      if (actions.size() % 64 == 0)
        wait_commands();
    end
    wait_commands();
    for (int i = actions.size() - 1; i >= 0; i--)
      if (!hold_known(actions[i])) begin
        keys.delete(i);
        addresses.delete(i);
        actions.delete(i);
      end
    $display("hold_lower: %0d one-shot nodes in lane 0", actions.size());

    // due two ticks from now
    insert_now(make_insert(key_in_lane(0), rng.next128(), 128, 16'h0, 16'hffff, 2, 0), due);
    reg_read_value(R_WHEEL_TIME, now);
    $display("hold_lower: wheel time %0d, due node inserted at wheel time %0d with timeout 2", now, due.info);

    @(negedge core_clk);
    stream_start = cyc;
    foreach (keys[i])
      send_lookup(make_lookup(keys[i], addresses[i], 16'h0));
    wait_cycles(40);
    probe_insert = make_insert(key_in_lane(0), rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
    insert_offered = cyc;
    insert_now(probe_insert, late);
    $display("FIGURE hold_lower_insert_notice %0d", notice_cycle_by_action[int'(probe_insert.action)] - insert_offered);
    wait_lookups(400000);
    stream_end = cyc;
    $display("FIGURE hold_lower_stream_cycles %0d", stream_end - stream_start);
    settle();
  endtask

  // the same stream while lanes 1 to 3 refresh back to back and the shortest tick sweeps 600 nodes, so that
  // every wheel edit of lane 0 waits a turn of the sequencer. With stall set, the response port stalls for the
  // first 30,000 cycles
  task automatic hold_lower_with(bit stall);
    bit [31:0] keys[$];
    bit [127:0] addresses[$];
    bit [15:0] actions[$];
    bit [15:0] others[$];
    longint stream_start;
    watchdog_cycles = 4000000;
    power_on();
    configure({rng.next32(), rng.next32()}, 16, 3'b111);
    for (int i = 0; i < 600; i++) begin
      command_t c;
      c = make_insert(key_in_lane(1 + i % 3), rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
      others.push_back(c.action);
      send_command(c);
      if (i % 64 == 0)
        wait_commands();
    end
    while (actions.size() < 506) begin
      command_t c;
      bit [31:0] k;
      k = key_in_lane(0);
      c = make_insert(k, rng.next128(), 128, 16'h0, 16'h0, 8191, 1);
      keys.push_back(k);
      addresses.push_back(c.raddr);
      actions.push_back(c.action);
      send_command(c);
      if (actions.size() % 64 == 0)
        wait_commands();
    end
    wait_commands();
    for (int i = actions.size() - 1; i >= 0; i--)
      if (!hold_known(actions[i])) begin
        keys.delete(i);
        addresses.delete(i);
        actions.delete(i);
      end
    $display("hold_lower_with: %0d one-shot nodes in lane 0, response stall %0d", actions.size(), stall);
    @(negedge core_clk);
    stream_start = cyc;
    response_hold = stall;
    foreach (keys[i])
      send_lookup(make_lookup(keys[i], addresses[i], 16'h0));
    while (lookup_queue.size() > 0 || lookup_held || outstanding() > 0) begin
      if (command_queue.size() < 4)
        send_command(hold_change(OP_REFRESH, others[rng.below(others.size())], 8191));
      @(posedge core_clk);
      if (stall && cyc > stream_start + 30000)
        response_hold = 0;
    end
    $display("FIGURE hold_lower_with_stream_cycles %0d", cyc - stream_start);
    settle();
  endtask

  task automatic test_hold_lower_busy();
    hold_lower_with(0);
  endtask

  task automatic test_hold_lower_stalled();
    hold_lower_with(1);
  endtask

  // stalled outputs: a one-shot node consumed while the response port, then the notice port, is stalled
  task automatic test_hold_stalls();
    bit [31:0] victim_key;
    bit [31:0] other_keys[LANES];
    bit [15:0] chain[LANES][$];
    longint offered;
    watchdog_cycles = 400000;
    power_on();
    configure({rng.next32(), rng.next32()}, 800, 3'b111);
    for (int l = 0; l < LANES; l++) begin
      other_keys[l] = key_in_lane(l);
      for (int i = 0; i < 20; i++) begin
        command_t c;
        c = make_insert(other_keys[l], rng.next128(), 128, 16'h0, 16'hffff, 8191, 0);
        chain[l].push_back(c.action);
        send_command(c);
      end
    end
    wait_commands();
    victim_key = key_in_lane(0);
    for (int stall = 0; stall < 2; stall++)
      for (int trial = 0; trial < 8; trial++) begin
        notice_t shot;
        bit [127:0] address;
        address = rng.next128();
        insert_now(make_insert(victim_key, address, 128, 16'h0, 16'h0, 8191, 1), shot);
        if (stall == 0)
          response_hold = 1;
        else
          notice_hold = 1;
        for (int l = 0; l < LANES; l++)
          send_command(hold_change(OP_REFRESH, chain[l][rng.below(chain[l].size())], 8191));
        for (int i = 0; i < 6; i++)
          send_lookup(make_lookup(other_keys[rng.below(LANES)], rng.next128(), 16'h0));
        send_lookup(make_lookup(victim_key, address, 16'h0));
        wait_cycles(3000);
        response_hold = 0;
        notice_hold = 0;
        settle();
      end
  endtask
