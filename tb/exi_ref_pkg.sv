package exi_ref_pkg;

  import exi_tb_pkg::*;

  // TERM_ENDED: its handle went to a newer node while both an expiry and a
  // consumption could have ended it, and the event that tells which is to come
  typedef enum int {TERM_NONE, TERM_DELETED, TERM_CONSUMED, TERM_EXPIRED, TERM_ENDED} term_t;

  typedef enum int {BOUND_COUNT, BOUND_UNLINK, BOUND_FREE} bound_t;

  // one expectation, from its insert command to its end
  class exi_node;
    int serial;
    bit [31:0] key;
    int lane;
    int bucket;
    bit oneshot;
    bit [15:0] action;
    bit [127:0] raddr;
    int prefix;
    bit [15:0] rport;
    bit [15:0] pmask;
    int timeout;
    int handle = -1;
    bit [7:0] generation;
    longint born_lo;
    longint born_hi = NEVER;
    term_t term = TERM_NONE;
    bit await_event;
    longint die_lo = NEVER;
    longint die_hi = NEVER;
    longint due_lo;
    longint due_hi;
    longint window_from;
    bit refused;

    // a consumed node: latest match, and how long it may still be linked and
    // hold its handle; die_hi ends its count and its compares
    longint claim_hi = NEVER;
    longint unlink_hi = NEVER;
    longint free_hi = NEVER;
    longint retaken = NEVER;
    int further;

    function bit fits(lookup_t q);
      return fields_match(raddr, prefix, rport, pmask, q.raddr, q.rport);
    endfunction

    function string text();
      string claim;
      claim = claim_hi == NEVER ? "" : $sformatf(" matched by %0d unlinked by %0d free by %0d with F %0d", claim_hi,
                                                 unlink_hi, free_hi, further);
      return $sformatf("node #%0d handle %0d generation %0d key %08h action %04h oneshot %0d term %s born %0d..%0d died %0d..%0d due %0d..%0d%s",
                       serial, handle, generation, key, action, oneshot, term.name(), born_lo, born_hi,
                       die_lo, die_hi, due_lo, due_hi, claim);
    endfunction
  endclass

  class exi_command_record;
    command_t command;
    longint accepted;
    int lane;
    exi_node node;
  endclass

  class exi_lookup_record;
    int serial;
    lookup_t request;
    longint accepted;
    longint answered;
    response_t response;
  endclass

  class exi_ref_model;
    int errors;
    int checked_lookups;
    int checked_notices;
    int expired_notices;
    int late_expiries;
    bit verbose;

    // registers
    bit [63:0] seed;
    bit [31:0] ctrl;
    bit [31:0] ctrl_before;
    bit ctrl_changing;
    bit [31:0] tick_period;
    bit [31:0] scratch;
    bit seed_refused;

    // wheel time bounds
    bit timer_on;
    longint enable_lo;
    longint enable_hi;
    longint anchor_cycle;
    longint anchor_time;
    longint seen_cycle[$];
    longint seen_time[$];

    // table
    int serial_next;
    exi_node chains[bit [31:0]][$];
    exi_node history[int][$];
    exi_node lane_nodes[LANES][$];
    exi_node lane_consumed[LANES][$];
    int first_generation;
    int free_slack = 600;
    int longest_chain;
    int most_further;

    // set by the bench before a LIVE_COUNT read at a quiet point
    bit expect_quiet;
    string quiet_where;

    // the one-tick expiry window is promised only from this period on, with
    // the notice port ready and few nodes due in one tick
    int window_period = 512;
    int window_due_most = 16;
    longint long_period_since;
    longint notice_stall_last = -1;

    // traffic in flight
    exi_command_record commands[$];
    exi_lookup_record lookups_open[$];
    exi_lookup_record lookups_waiting[$];
    exi_lookup_record pending_consumptions[$];
    notice_t pending_expiries[$];
    longint pending_expiry_cycles[$];

    // long-walk count: edges at which long responses transferred since the
    // earliest edge at which the last clear may have been carried out
    longint long_edges[$];
    longint long_clear_from;
    longint long_clear_upto;
    longint long_last_edge;
    // the value that the count was set to in place of the last clear
    longint long_base;

    function new();
      reset();
      errors = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("BENCH ERROR: %s", message);
    endfunction

    function void reset();
      seed = '0;
      ctrl = '0;
      ctrl_before = '0;
      ctrl_changing = 0;
      tick_period = TICK_PERIOD_RESET;
      long_period_since = 0;
      scratch = '0;
      seed_refused = 0;
      timer_on = 0;
      anchor_cycle = 0;
      anchor_time = 0;
      seen_cycle.delete();
      seen_time.delete();
      chains.delete();
      history.delete();
      for (int l = 0; l < LANES; l++) begin
        lane_nodes[l].delete();
        lane_consumed[l].delete();
      end
      first_generation = -1;
      longest_chain = 0;
      most_further = 0;
      expect_quiet = 0;
      commands.delete();
      lookups_open.delete();
      lookups_waiting.delete();
      pending_consumptions.delete();
      pending_expiries.delete();
      pending_expiry_cycles.delete();
      long_edges.delete();
      long_clear_from = -1;
      long_clear_upto = -1;
      long_last_edge = -1;
      long_base = 0;
    endfunction

    // wheel time

    function int effective_period();
      if (tick_period[19:0] < TICK_PERIOD_MIN)
        return TICK_PERIOD_MIN;
      return int'(tick_period[19:0]);
    endfunction

    function void timer_started(longint lo, longint hi);
      if (timer_on)
        return;
      timer_on = 1;
      enable_lo = lo;
      enable_hi = hi;
      anchor_cycle = lo;
      anchor_time = 0;
    endfunction

    function longint wheel_low(longint cycle);
      longint w;
      // a long sweep may delay ticks, so only observed wheel times bound it below
      w = 0;
      for (int i = seen_cycle.size() - 1; i >= 0; i--) begin
        if (seen_cycle[i] <= cycle) begin
          if (seen_time[i] > w)
            w = seen_time[i];
          break;
        end
      end
      return w;
    endfunction

    function longint wheel_high(longint cycle);
      if (!timer_on || cycle < anchor_cycle)
        return anchor_time;
      return anchor_time + (cycle - anchor_cycle) / effective_period() + 1;
    endfunction

    // first cycle at which the wheel may have reached tick t
    function longint wheel_reach(longint t);
      if (!timer_on)
        return NEVER;
      if (t <= anchor_time + 1)
        return anchor_cycle;
      return anchor_cycle + (t - anchor_time - 1) * effective_period();
    endfunction

    function void wheel_seen(longint cycle, longint w);
      longint top;
      top = w;
      if (seen_time.size() > 0 && seen_time[$] > top)
        top = seen_time[$];
      seen_cycle.push_back(cycle);
      seen_time.push_back(top);
    endfunction

    // bounds of one node's life, for lookups

    // count and handle bounds in core cycles after the match, as the interface
    // specification gives them in its section Consumption timing; a walk
    // compares the node only within the count bound, and the unlink's chain
    // walk ends 3 D + 12 cycles after it. D is the longest chain seen possibly
    // present since reset, and further (F) the other consumed nodes of the
    // lane whose unlinks go before this one, beyond the first three.
    function longint consumption_bound(bound_t which, int further);
      longint d;
      longint stretch;
      longint micro_job;
      longint edit;
      longint sweep_step;
      longint turn;
      longint lock_wait;
      longint longest_job;
      longint unlink_job;
      longint count;
      d = longest_chain < 1 ? 1 : longest_chain;
      stretch = 5 + 3 * d;
      micro_job = stretch + 6;
      edit = 5 * micro_job + 8;
      sweep_step = micro_job + 2;
      turn = 4 * edit + 4 * sweep_step;
      lock_wait = 7 + 6 * d;
      longest_job = 26 + 3 * d + lock_wait;
      unlink_job = 15 + 3 * d + lock_wait;
      count = 4 + longest_job + 3 * unlink_job + 4 * turn + 11 + lock_wait + further * (unlink_job + turn);
      case (which)
        BOUND_COUNT: return count;
        BOUND_UNLINK: return count + 3 * d + 12;
        default: return count + 3 * d + 12 + 4 * turn + edit;
      endcase
    endfunction

    // other consumed nodes of the lane whose unlinks may go before this one's:
    // those that may still wait at its match, and those that may match after
    // it and by the cycle last
    function int unlinks_before(exi_node m, longint last);
      int n;
      n = 0;
      foreach (lane_consumed[m.lane][i]) begin
        exi_node o;
        o = lane_consumed[m.lane][i];
        if (o != m && o.die_hi >= m.die_lo && o.die_lo <= last)
          n++;
      end
      return n;
    endfunction

    // the bounds of a consumed node, from its latest match and the bounds of
    // the others; a newer node that took its handle ends them all
    function void consumption_ends(exi_node m);
      int further;
      int ahead;
      further = 0;
      forever begin
        ahead = unlinks_before(m, m.claim_hi + consumption_bound(BOUND_COUNT, further));
        if (ahead - 3 <= further)
          break;
        further = ahead - 3;
      end
      set_consumption_ends(m, further);
    endfunction

    function void set_consumption_ends(exi_node m, int further);
      m.further = further;
      if (further > most_further)
        most_further = further;
      m.die_hi = m.claim_hi + consumption_bound(BOUND_COUNT, further);
      m.unlink_hi = m.claim_hi + consumption_bound(BOUND_UNLINK, further);
      m.free_hi = m.claim_hi + consumption_bound(BOUND_FREE, further);
      if (m.die_hi > m.retaken)
        m.die_hi = m.retaken;
      if (m.unlink_hi > m.retaken)
        m.unlink_hi = m.retaken;
      if (m.free_hi > m.retaken)
        m.free_hi = m.retaken;
    endfunction

    // F of each node depends on the bounds of the others: the lane's nodes
    // that may still hold their handles start from F = 0 and grow together to
    // the least bounds that agree with each other
    function void consumptions_changed(int lane, longint from);
      exi_node waiting[$];
      bit changed;
      foreach (lane_consumed[lane][i])
        if (lane_consumed[lane][i].free_hi >= from)
          waiting.push_back(lane_consumed[lane][i]);
      foreach (waiting[i])
        set_consumption_ends(waiting[i], 0);
      do begin
        changed = 0;
        foreach (waiting[i]) begin
          int previous;
          previous = waiting[i].further;
          consumption_ends(waiting[i]);
          if (waiting[i].further != previous)
            changed = 1;
        end
      end while (changed);
    endfunction

    // a consumption matched in claim_lo..claim_hi
    function void consumed_between(exi_node m, longint claim_lo, longint claim_hi, string what);
      if (m.term != TERM_CONSUMED) begin
        m.term = TERM_CONSUMED;
        m.die_lo = claim_lo;
        m.claim_hi = claim_hi;
        lane_consumed[m.lane].push_back(m);
      end
      else begin
        if (claim_lo > m.die_lo)
          m.die_lo = claim_lo;
        if (claim_hi < m.claim_hi)
          m.claim_hi = claim_hi;
      end
      if (m.retaken < m.die_lo)
        fail($sformatf("%s: handle given to a newer node at %0d, before the consuming lookup was accepted at %0d: %s",
                       what, m.retaken, m.die_lo, m.text()));
      m.free_hi = NEVER;
      consumptions_changed(m.lane, m.die_lo);
    endfunction

    // the earliest acceptance of an unanswered lookup that may consume a
    // one-shot node, or NEVER
    function longint open_claim(exi_node m);
      longint first;
      first = NEVER;
      if (!m.oneshot)
        return NEVER;
      foreach (lookups_open[i])
        if (lookups_open[i].request.key == m.key && m.fits(lookups_open[i].request) && lookups_open[i].accepted < first)
          first = lookups_open[i].accepted;
      return first;
    endfunction

    function longint life_end_low(exi_node m);
      longint claim;
      longint due;
      if (m.term != TERM_NONE)
        return m.die_lo;
      due = wheel_reach(m.due_lo);
      claim = open_claim(m);
      return claim < due ? claim : due;
    endfunction

    function longint life_end_high(exi_node m);
      if (m.term != TERM_NONE)
        return m.die_hi;
      return NEVER;
    endfunction

    function bit possibly_present(exi_node m, longint from, longint upto);
      return !m.refused && m.born_lo <= upto && life_end_high(m) >= from;
    endfunction

    function bit surely_present(exi_node m, longint from, longint upto);
      return !m.refused && m.born_hi < from && life_end_low(m) > upto;
    endfunction

    // a removed node may be walked over and hold its handle for a while
    function longint walk_end_high(exi_node m);
      case (m.term)
        TERM_NONE: return NEVER;
        TERM_CONSUMED: return m.die_hi;
        TERM_ENDED: return m.retaken;
        default: return m.die_hi + free_slack;
      endcase
    endfunction

    function longint free_end_high(exi_node m);
      case (m.term)
        TERM_NONE: return NEVER;
        TERM_CONSUMED: return m.free_hi;
        TERM_ENDED: return m.retaken;
        default: return m.die_hi + free_slack;
      endcase
    endfunction

    // still in its chain, and its key in the master row
    function bit possibly_linked(exi_node m, longint from, longint upto);
      longint last;
      last = m.term == TERM_CONSUMED ? m.unlink_hi : life_end_high(m);
      return !m.refused && m.born_lo <= upto && last >= from;
    endfunction

    function bit possibly_walked(exi_node m, longint from, longint upto);
      return !m.refused && m.born_lo <= upto && walk_end_high(m) >= from;
    endfunction

    // allocation counts, with a removed node held upto it is free again
    function bit possibly_allocated(exi_node m, longint from, longint upto);
      return !m.refused && m.born_lo <= upto && free_end_high(m) >= from;
    endfunction

    // nodes of a key that may be linked at this cycle, for the bounds
    function void chain_seen(bit [31:0] key, longint cycle);
      int n;
      n = 0;
      for (int i = 0; i < chains[key].size(); i++) begin
        exi_node m;
        m = chains[key][i];
        if (m.refused)
          continue;
        if (m.term == TERM_NONE || (m.term == TERM_CONSUMED && m.unlink_hi >= cycle) ||
            (m.term == TERM_ENDED && m.retaken >= cycle) || m.die_hi >= cycle)
          n++;
      end
      if (n > longest_chain) begin
        longest_chain = n;
        for (int l = 0; l < LANES; l++)
          consumptions_changed(l, cycle);
      end
    endfunction

    function int live_count_low(longint from, longint upto);
      int n;
      n = 0;
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < lane_nodes[l].size(); i++)
          if (surely_present(lane_nodes[l][i], from, upto))
            n++;
      return n;
    endfunction

    function int live_count_high(longint from, longint upto);
      int n;
      n = 0;
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < lane_nodes[l].size(); i++)
          if (possibly_present(lane_nodes[l][i], from, upto))
            n++;
      return n;
    endfunction

    // first cycle from which no ended node may still count
    function longint count_settled();
      longint last;
      last = 0;
      for (int l = 0; l < LANES; l++)
        foreach (lane_nodes[l][i])
          if (!lane_nodes[l][i].refused && lane_nodes[l][i].term != TERM_NONE && lane_nodes[l][i].die_hi >= last)
            last = lane_nodes[l][i].die_hi + 1;
      return last;
    endfunction

    // a quiet point: nothing in flight, no node due, and every ended node
    // past its count, so LIVE_COUNT is exact
    function bit quiet_between(longint from, longint upto, output string why);
      why = "";
      if (commands.size() != 0 || lookups_open.size() != 0)
        why = $sformatf("%0d commands and %0d lookups in flight", commands.size(), lookups_open.size());
      for (int l = 0; l < LANES && why == ""; l++)
        foreach (lane_nodes[l][i]) begin
          exi_node m;
          m = lane_nodes[l][i];
          if (m.refused)
            continue;
          if (m.await_event)
            why = $sformatf("an event is still to come for %s", m.text());
          else if (m.term == TERM_NONE && wheel_reach(m.due_lo) <= upto)
            why = $sformatf("%s may expire", m.text());
          else if (m.term != TERM_NONE && m.die_hi >= from)
            why = $sformatf("%s may still count", m.text());
          if (why != "")
            break;
        end
      return why == "";
    endfunction

    function bit table_surely_empty(longint from, longint upto);
      return live_count_high(from, upto) == 0;
    endfunction

    function int outstanding_commands();
      return commands.size();
    endfunction

    function int outstanding_lookups();
      return lookups_open.size();
    endfunction

    // registers

    function void register_write_started(bit [7:0] address, bit [31:0] data);
      if (address == R_CTRL) begin
        ctrl_before = ctrl;
        ctrl = data;
        ctrl_changing = 1;
      end
    endfunction

    // a write is carried out at one instant between request and acknowledge
    function void register_written(bit [7:0] address, bit [31:0] data, longint from, longint upto);
      case (address)
        R_CTRL: begin
          ctrl = data;
          ctrl_changing = 0;
          if (data[2])
            timer_started(from, upto);
        end
        R_TICK_PERIOD: begin
          // the old period holds up to the write, the new one after it
          if (timer_on) begin
            anchor_time = wheel_high(upto);
            anchor_cycle = from;
          end
          if (data[19:0] < window_period)
            long_period_since = NEVER;
          else if (tick_period[19:0] < window_period)
            long_period_since = upto;
          tick_period = data;
        end
        R_SEED_LO, R_SEED_HI: begin
          if (seed_write_allowed(from, upto)) begin
            if (address == R_SEED_LO)
              seed[31:0] = data;
            else
              seed[63:32] = data;
          end
          else begin
            seed_refused = 1;
          end
        end
        R_STATUS: if (data[1]) seed_refused = 0;
        R_SCRATCH: scratch = data;
        R_LONG_WALKS: long_walks_cleared(from, upto);
        default: ;
      endcase
    endfunction

    // long-walk count

    function void long_walks_cleared(longint from, longint upto);
      long_clear_from = from;
      long_clear_upto = upto;
      long_base = 0;
      while (long_edges.size() > 0 && long_edges[0] < from)
        void'(long_edges.pop_front());
    endfunction

    // a value set in the count before edge set_edge + 1 acts as a clear at
    // set_edge: a long response transferred at set_edge or later adds to it
    function void long_walks_set(longint set_edge, bit [31:0] value);
      long_walks_cleared(set_edge, set_edge);
      long_base = longint'(value);
    endfunction

    // a long response enters the count one edge after its transfer, a read
    // carried out at an edge returns the count from before that edge, and a
    // clear discards what enters at its own edge
    function longint long_walks_value(longint clear_edge, longint read_edge);
      longint n;
      n = long_base;
      foreach (long_edges[i])
        if (long_edges[i] >= clear_edge && long_edges[i] <= read_edge - 2)
          n++;
      if (n > 64'h0000_0000_ffff_ffff)
        n = 64'h0000_0000_ffff_ffff;
      return n;
    endfunction

    // the values that a read carried out between from and upto may return
    function void long_walks_range(longint from, longint upto, output longint low, output longint high);
      low = long_walks_value(long_clear_upto, from);
      high = long_walks_value(long_clear_from, upto);
    endfunction

    function void check_long_walks(bit [31:0] data, longint from, longint upto);
      longint low;
      longint high;
      long_walks_range(from, upto, low, high);
      if (longint'(data) < low || longint'(data) > high)
        fail($sformatf("LONG_WALKS read %0d in %0d..%0d, expected %0d..%0d (clear in %0d..%0d)", data, from, upto, low,
                       high, long_clear_from, long_clear_upto));
    endfunction

    function bit seed_write_allowed(longint from, longint upto);
      if (ctrl[1:0] != 0)
        return 0;
      if (commands.size() != 0 || lookups_open.size() != 0)
        return 0;
      return table_surely_empty(from, upto);
    endfunction

    // the bit of CTRL is surely clear
    function bit ctrl_surely_clear(int bit_index);
      if (ctrl_changing)
        return !ctrl[bit_index] && !ctrl_before[bit_index];
      return !ctrl[bit_index];
    endfunction

    function bit ctrl_surely_set(int bit_index);
      if (ctrl_changing)
        return ctrl[bit_index] && ctrl_before[bit_index];
      return ctrl[bit_index];
    endfunction

    function void check_register_read(bit [7:0] address, bit [31:0] data, longint from, longint upto,
                                       bit bist_mode, bit bist_done, bit bist_fail);
      bit [31:0] expect_value;
      bit exact;
      if (verbose)
        $display("register %02h read %08h in %0d..%0d", address, data, from, upto);
      exact = 1;
      expect_value = 0;
      case (address)
        R_ID: expect_value = ID_VALUE;
        R_CTRL: expect_value = ctrl;
        R_TICK_PERIOD: begin
          expect_value = {12'h0, tick_period[19:0]};
          if (tick_period[19:0] < TICK_PERIOD_MIN && data == TICK_PERIOD_MIN)
            expect_value = TICK_PERIOD_MIN;
        end
        R_SEED_LO: expect_value = seed[31:0];
        R_SEED_HI: expect_value = seed[63:32];
        R_SCRATCH: expect_value = scratch;
        R_STATUS: begin
          exact = 0;
          if (!data[0])
            fail($sformatf("STATUS %08h: initialized clear after initialization", data));
          if (data[1] != seed_refused)
            fail($sformatf("STATUS %08h: seed refused should be %0d", data, seed_refused));
          if (data[4] != bist_mode)
            fail($sformatf("STATUS %08h: bist_mode bit differs from the input %0d", data, bist_mode));
          if (data[5] != bist_done || data[6] != bist_fail)
            fail($sformatf("STATUS %08h: BIST bits differ from bist_done %0d bist_fail %0d", data, bist_done, bist_fail));
          if (live_count_high(from, upto) == 0 && commands.size() == 0 && !data[3])
            fail($sformatf("STATUS %08h: table empty clear with no expectation", data));
          if (live_count_low(from, upto) > 0 && data[3])
            fail($sformatf("STATUS %08h: table empty set with %0d live expectations", data, live_count_low(from, upto)));
          if (data[2] && in_flight_before(from))
            fail($sformatf("STATUS %08h: idle set while a lookup or command accepted before the read is in flight", data));
          if (data[3] && !data[2] && commands.size() == 0 && lookups_open.size() == 0 && !timer_on)
            fail($sformatf("STATUS %08h: not idle with nothing in flight", data));
          if (data[31:7] != 0)
            fail($sformatf("STATUS %08h: bits above 6 set", data));
        end
        R_WHEEL_TIME: begin
          exact = 0;
          if (data[31:16] != 0 || data[15:0] < wheel_low(from) || data[15:0] > wheel_high(upto))
            fail($sformatf("WHEEL_TIME %0d outside %0d..%0d", data, wheel_low(from), wheel_high(upto)));
          else
            wheel_seen(upto, data[15:0]);
        end
        R_LIVE_COUNT: begin
          string why;
          exact = 0;
          if (data[31:12] != 0 || data < live_count_low(from, upto) || data > live_count_high(from, upto))
            fail($sformatf("LIVE_COUNT %0d outside %0d..%0d in %0d..%0d", data, live_count_low(from, upto),
                           live_count_high(from, upto), from, upto));
          if (expect_quiet) begin
            if (!quiet_between(from, upto, why))
              fail($sformatf("LIVE_COUNT read in %0d..%0d at the quiet point %s, which is not quiet: %s", from, upto,
                             quiet_where, why));
            else if (data != live_count_low(from, upto) || data != live_count_high(from, upto))
              fail($sformatf("LIVE_COUNT %0d at the quiet point %s, exactly %0d expected", data, quiet_where,
                             live_count_low(from, upto)));
            expect_quiet = 0;
          end
        end
        R_BIST_CTRL, R_BIST_FAIL, R_BIST_CYCLES: exact = 0;
        R_LONG_WALKS: begin
          exact = 0;
          check_long_walks(data, from, upto);
        end
        default: expect_value = 0;
      endcase
      if (exact && data != expect_value)
        fail($sformatf("register %02h read %08h, expected %08h", address, data, expect_value));
    endfunction

    // commands and notices

    function bit insert_is_invalid(command_t c);
      return c.timeout == 0 || c.prefix > 128;
    endfunction

    function void command_accepted(command_t c, longint cycle);
      exi_command_record record;
      exi_node node;
      record = new();
      record.command = c;
      record.accepted = cycle;
      record.lane = -1;
      if (verbose)
        $display("command %s at %0d", command_text(c), cycle);
      if (c.opcode == OP_INSERT && !insert_is_invalid(c)) begin
        node = new();
        node.serial = serial_next++;
        node.key = c.key;
        node.lane = hash_lane(c.key, seed);
        node.bucket = hash_bucket(c.key, seed);
        node.oneshot = c.oneshot;
        node.action = c.action;
        node.raddr = c.raddr;
        node.prefix = c.prefix;
        node.rport = c.rport;
        node.pmask = c.pmask;
        node.timeout = c.timeout;
        node.born_lo = cycle;
        node.due_lo = wheel_low(cycle) + c.timeout;
        node.due_hi = NEVER;
        node.window_from = cycle;
        chains[c.key].push_back(node);
        lane_nodes[node.lane].push_back(node);
        chain_seen(c.key, cycle);
        record.node = node;
        record.lane = node.lane;
      end
      else if (c.opcode == OP_INSERT) begin
        record.lane = hash_lane(c.key, seed);
      end
      else if (c.opcode == OP_DELETE || c.opcode == OP_REFRESH) begin
        exi_node m;
        m = incarnation(c.handle, c.generation);
        if (m != null)
          record.lane = m.lane;
      end
      commands.push_back(record);
    endfunction

    function exi_node incarnation(int handle, bit [7:0] generation);
      exi_node found;
      found = null;
      if (history.exists(handle))
        for (int i = 0; i < history[handle].size(); i++)
          if (history[handle][i].generation == generation)
            found = history[handle][i];
      return found;
    endfunction

    function void notice_seen(notice_t n, longint cycle);
      int index;
      exi_command_record record;
      checked_notices++;
      if (verbose)
        $display("notice %s at %0d", notice_text(n), cycle);
      if (n.kind == KIND_EXPIRED && n.status == ST_OK) begin
        expired_notices++;
        if (n.info > wheel_high(cycle))
          fail($sformatf("expired notice %s: wheel time above %0d", notice_text(n), wheel_high(cycle)));
        wheel_seen(cycle, n.info);
        expiry_seen(n, cycle, 1);
        try_lookup_checks();
        return;
      end
      index = -1;
      foreach (commands[i]) begin
        if (commands[i].command.action == n.action &&
            (commands[i].command.opcode == n.kind || commands[i].command.opcode == OP_INVALID)) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("notice %s at cycle %0d answers no outstanding command", notice_text(n), cycle));
        return;
      end
      record = commands[index];
      if (record.lane >= 0)
        for (int i = 0; i < index; i++)
          if (commands[i].lane == record.lane)
            fail($sformatf("notice %s of lane %0d overtook the earlier command %s of that lane",
                           notice_text(n), record.lane, command_text(commands[i].command)));
      commands.delete(index);
      command_answered(record, n, cycle);
      try_lookup_checks();
    endfunction

    function void command_answered(exi_command_record record, notice_t n, longint cycle);
      command_t c;
      string what;
      c = record.command;
      what = $sformatf("%s (accepted %0d) answered %s at %0d", command_text(c), record.accepted, notice_text(n), cycle);
      if (!(c.opcode == OP_INSERT && n.status == ST_OK)) begin
        if (n.info < wheel_low(record.accepted) || n.info > wheel_high(cycle))
          fail($sformatf("%s: wheel time outside %0d..%0d", what, wheel_low(record.accepted), wheel_high(cycle)));
        else
          wheel_seen(cycle, n.info);
      end
      if (c.opcode == OP_INVALID) begin
        if (n.status != ST_INVALID || n.handle != 0)
          fail($sformatf("%s: expected invalid with handle 0", what));
        return;
      end
      if (n.kind != c.opcode)
        fail($sformatf("%s: wrong kind", what));
      if (c.opcode == OP_INSERT)
        insert_answered(record, n, cycle, what);
      else
        change_answered(record, n, cycle, what);
    endfunction

    function void drop_node(exi_node node);
      node.refused = 1;
      for (int i = 0; i < chains[node.key].size(); i++)
        if (chains[node.key][i] == node) begin
          chains[node.key].delete(i);
          break;
        end
      for (int i = 0; i < lane_nodes[node.lane].size(); i++)
        if (lane_nodes[node.lane][i] == node) begin
          lane_nodes[node.lane].delete(i);
          break;
        end
    endfunction

    function void insert_answered(exi_command_record record, notice_t n, longint cycle, string what);
      exi_node node;
      int keys_low;
      int keys_high;
      int nodes_low;
      int nodes_high;
      bit own_key_low;
      bit own_key_high;
      bit [31:0] keys_seen_low[bit [31:0]];
      bit [31:0] keys_seen_high[bit [31:0]];
      longint from;
      from = record.accepted;
      if (insert_is_invalid(record.command)) begin
        if (n.status != ST_INVALID || n.handle != 0)
          fail($sformatf("%s: expected invalid with handle 0", what));
        return;
      end
      node = record.node;

      // row and lane occupancy over the command's window
      own_key_low = 0;
      own_key_high = 0;
      nodes_low = 0;
      nodes_high = 0;
      for (int i = 0; i < lane_nodes[node.lane].size(); i++) begin
        exi_node m;
        m = lane_nodes[node.lane][i];
        if (m == node)
          continue;
        if (m.born_hi < from && (life_end_low(m) == NEVER || life_end_low(m) > cycle))
          nodes_low++;
        if (possibly_allocated(m, from, cycle))
          nodes_high++;
        if (m.bucket != node.bucket)
          continue;
        if (m.key == node.key) begin
          if (surely_present(m, from, cycle))
            own_key_low = 1;
          if (possibly_linked(m, from, cycle))
            own_key_high = 1;
          continue;
        end
        if (surely_present(m, from, cycle))
          keys_seen_low[m.key] = 1;
        if (possibly_linked(m, from, cycle))
          keys_seen_high[m.key] = 1;
      end
      keys_low = keys_seen_low.num();
      keys_high = keys_seen_high.num();

      case (n.status)
        ST_OK: begin
          if (!own_key_high && keys_low >= ROW_WAYS)
            fail($sformatf("%s: row already held %0d other keys", what, keys_low));
          if (nodes_low >= LANE_NODES)
            fail($sformatf("%s: lane %0d already held %0d nodes", what, node.lane, nodes_low));
          if (n.info[15:8] != 0)
            fail($sformatf("%s: generation field above bit 7 not zero", what));
          node_created(node, n.handle, n.info[7:0], cycle, what);
        end
        ST_ROW_FULL: begin
          if (own_key_low || keys_high < ROW_WAYS)
            fail($sformatf("%s: row full with %0d other keys at most (own key present %0d)", what, keys_high, own_key_low));
          drop_node(node);
        end
        ST_LANE_FULL: begin
          if (nodes_high < LANE_NODES)
            fail($sformatf("%s: lane %0d full with %0d nodes at most", what, node.lane, nodes_high));
          drop_node(node);
        end
        default: begin
          fail($sformatf("%s: status not allowed for an insert", what));
          drop_node(node);
        end
      endcase
    endfunction

    function void node_created(exi_node node, int handle, bit [7:0] generation, longint cycle, string what);
      node.handle = handle;
      node.generation = generation;
      node.born_hi = cycle;
      node.due_hi = wheel_high(cycle) + node.timeout;
      if (history.exists(handle) && history[handle].size() > 0) begin
        exi_node previous;
        previous = history[handle][$];
        if (previous.generation == generation)
          fail($sformatf("%s: handle reused with the same generation %0d", what, generation));
        else if (generation != previous.generation + 8'd1)
          fail($sformatf("%s: handle reused with generation %0d, one above %0d expected", what, generation,
                         previous.generation));
        // the older node has ended, by expiry or by a lookup still unanswered
        for (int i = 0; i < history[handle].size(); i++) begin
          exi_node m;
          bit expired;
          longint claim;
          m = history[handle][i];
          if (m.term == TERM_NONE) begin
            expired = wheel_reach(m.due_lo) <= cycle;
            claim = open_claim(m);
            if (expired && claim <= cycle) begin
              m.term = TERM_ENDED;
              m.await_event = 1;
              m.die_lo = claim < wheel_reach(m.due_lo) ? claim : wheel_reach(m.due_lo);
              m.die_hi = cycle;
              m.retaken = cycle;
            end
            else if (claim <= cycle) begin
              m.await_event = 1;
              m.retaken = cycle;
              consumed_between(m, claim, cycle, what);
            end
            else if (expired) begin
              m.term = TERM_EXPIRED;
              m.await_event = 1;
              m.die_lo = wheel_reach(m.due_lo);
              m.die_hi = cycle;
            end
            else begin
              fail($sformatf("%s: handle given while %s is live", what, m.text()));
            end
          end
          else if (m.term == TERM_CONSUMED && m.retaken == NEVER) begin
            m.retaken = cycle;
            consumed_between(m, m.die_lo, m.claim_hi, what);
          end
        end
      end
      else begin
        if (first_generation < 0)
          first_generation = generation;
        else if (generation != first_generation)
          fail($sformatf("%s: first use of a handle since reset has generation %0d, earlier ones %0d",
                         what, generation, first_generation));
      end
      history[handle].push_back(node);
      retry_pending();
    endfunction

    function void change_answered(exi_command_record record, notice_t n, longint cycle, string what);
      command_t c;
      exi_node m;
      bit same;
      c = record.command;
      if (c.opcode == OP_REFRESH && c.timeout == 0) begin
        if (n.status != ST_INVALID || n.handle != 0)
          fail($sformatf("%s: a refresh with timeout 0 is invalid, with handle 0", what));
        return;
      end
      if (n.handle != c.handle)
        fail($sformatf("%s: handle differs from the command's", what));
      m = incarnation(c.handle, c.generation);
      same = m != null && m.action == c.action;
      case (n.status)
        ST_OK: begin
          if (!same) begin
            fail($sformatf("%s: ok for a handle, generation and action that name no expectation", what));
          end
          else if (m.term == TERM_CONSUMED && c.opcode == OP_REFRESH && record.accepted < m.claim_hi) begin
            // accepted before the consuming lookup's latest match, so it may
            // have run first; the node stays consumed and its due no longer
            // matters
          end
          else if (m.term != TERM_NONE) begin
            fail($sformatf("%s: ok for an expectation that already ended: %s", what, m.text()));
          end
          else if (c.opcode == OP_DELETE) begin
            m.term = TERM_DELETED;
            m.die_lo = record.accepted;
            m.die_hi = cycle;
          end
          else begin
            if (wheel_low(record.accepted) > m.due_hi + 1 && window_holds(m, cycle))
              fail($sformatf("%s: refresh ok long after the node was due: %s", what, m.text()));
            m.due_lo = wheel_low(record.accepted) + c.timeout;
            m.due_hi = longint'(n.info) + c.timeout;
            m.window_from = record.accepted;
          end
        end
        ST_CONSUMED: begin
          if (!same || !m.oneshot) begin
            fail($sformatf("%s: consumed for a node that is not a matching one-shot node", what));
          end
          else if (m.term == TERM_NONE || m.term == TERM_ENDED) begin
            // the consuming lookup is still unanswered
            longint claim;
            claim = open_claim(m);
            if (claim > cycle) begin
              fail($sformatf("%s: consumed with no lookup in flight that may consume %s", what, m.text()));
            end
            else begin
              m.await_event = 1;
              consumed_between(m, claim, cycle, what);
            end
          end
          else if (m.term == TERM_CONSUMED) begin
            consumed_between(m, m.die_lo, cycle, what);
          end
          else begin
            fail($sformatf("%s: consumed for an expectation that ended otherwise: %s", what, m.text()));
          end
        end
        ST_STALE: begin
          if (same) begin
            if (m.term == TERM_CONSUMED && m.retaken == NEVER)
              fail($sformatf("%s: stale for a consumed node whose handle no newer node holds, expected consumed: %s",
                             what, m.text()));
            else if (m.term == TERM_NONE) begin
              if (wheel_reach(m.due_lo) <= cycle) begin
                m.term = TERM_EXPIRED;
                m.await_event = 1;
                m.die_lo = wheel_reach(m.due_lo);
                m.die_hi = cycle;
              end
              else begin
                fail($sformatf("%s: stale for a live expectation: %s", what, m.text()));
              end
            end
          end
        end
        default: fail($sformatf("%s: status not allowed for a delete or refresh", what));
      endcase
    endfunction

    function bit inserts_open();
      foreach (commands[i])
        if (commands[i].command.opcode == OP_INSERT)
          return 1;
      return 0;
    endfunction

    // an expired notice; final is 0 while a retry may still find the node
    function bit expiry_seen(notice_t n, longint cycle, bit first_try);
      exi_node m;
      string what;
      m = null;
      what = $sformatf("expired notice %s at %0d", notice_text(n), cycle);
      if (history.exists(n.handle))
        for (int i = 0; i < history[n.handle].size(); i++) begin
          exi_node x;
          x = history[n.handle][i];
          if (x.action == n.action &&
              (x.term == TERM_NONE || ((x.term == TERM_EXPIRED || x.term == TERM_ENDED) && x.await_event))) begin
            m = x;
            break;
          end
        end
      if (m == null) begin
        if (first_try && inserts_open()) begin
          pending_expiries.push_back(n);
          pending_expiry_cycles.push_back(cycle);
          return 0;
        end
        if (first_try)
          fail($sformatf("%s: no live expectation with that handle and action", what));
        return 0;
      end
      if (longint'(n.info) < m.due_lo)
        fail($sformatf("%s: expired before its due tick %0d: %s", what, m.due_lo, m.text()));
      else if (longint'(n.info) > m.due_hi + 1 && window_holds(m, cycle))
        fail($sformatf("%s: wheel time outside the due window %0d..%0d of %s", what, m.due_lo, m.due_hi + 1, m.text()));
      if (longint'(n.info) > m.due_hi + 1)
        late_expiries++;
      if (m.term == TERM_NONE) begin
        m.term = TERM_EXPIRED;
        m.die_lo = wheel_reach(m.due_lo);
        m.die_hi = cycle;
      end
      else begin
        m.term = TERM_EXPIRED;
        m.await_event = 0;
        m.die_lo = wheel_reach(m.due_lo);
        if (cycle < m.die_hi)
          m.die_hi = cycle;
      end
      return 1;
    endfunction

    // a lookup may consume a node of the lane between from and upto
    function bit lane_consumption(int lane, longint from, longint upto);
      foreach (lane_consumed[lane][i])
        if (lane_consumed[lane][i].claim_hi >= from && lane_consumed[lane][i].die_lo <= upto)
          return 1;
      foreach (lane_nodes[lane][i])
        if (lane_nodes[lane][i].term == TERM_ENDED && lane_nodes[lane][i].retaken >= from &&
            lane_nodes[lane][i].die_lo <= upto)
          return 1;
      if (lookups_open.size() > 0)
        foreach (lane_nodes[lane][i])
          if (lane_nodes[lane][i].term == TERM_NONE && open_claim(lane_nodes[lane][i]) <= upto)
            return 1;
      return 0;
    endfunction

    // the strict window applies to a node whose life since its last insert
    // or refresh saw only long periods and a ready notice port, no consumption
    // in its lane from its due tick to upto, and whose due ticks it shares
    // with at most 16 nodes
    function bit window_holds(exi_node m, longint upto);
      int due;
      if (long_period_since == NEVER || long_period_since > m.window_from)
        return 0;
      if (notice_stall_last >= m.window_from)
        return 0;
      if (lane_consumption(m.lane, wheel_reach(m.due_lo), upto))
        return 0;
      due = 0;
      for (int l = 0; l < LANES; l++)
        foreach (lane_nodes[l][i]) begin
          exi_node x;
          x = lane_nodes[l][i];
          if (x.refused || x.due_hi < m.due_lo || x.due_lo > m.due_hi)
            continue;
          if ((x.term == TERM_DELETED || x.term == TERM_CONSUMED) && x.die_hi < wheel_reach(x.due_lo))
            continue;
          due++;
        end
      return due <= window_due_most;
    endfunction

    // live nodes whose due tick is at most the given wheel time
    function void due_nodes(longint upto_time, ref exi_node found[$]);
      found.delete();
      for (int l = 0; l < LANES; l++)
        foreach (lane_nodes[l][i])
          if (!lane_nodes[l][i].refused && lane_nodes[l][i].term == TERM_NONE && lane_nodes[l][i].born_hi != NEVER &&
              lane_nodes[l][i].due_hi <= upto_time)
            found.push_back(lane_nodes[l][i]);
    endfunction

    // a lookup or command accepted before this cycle and still unanswered
    function bit in_flight_before(longint cycle);
      foreach (lookups_open[i])
        if (lookups_open[i].accepted < cycle)
          return 1;
      foreach (commands[i])
        if (commands[i].accepted < cycle)
          return 1;
      return 0;
    endfunction

    // lookups

    function void lookup_accepted(lookup_t q, longint cycle);
      exi_lookup_record record;
      record = new();
      record.serial = serial_next++;
      record.request = q;
      record.accepted = cycle;
      lookups_open.push_back(record);
    endfunction

    function void response_seen(response_t r, longint cycle);
      exi_lookup_record record;
      if (lookups_open.size() == 0) begin
        fail($sformatf("response %s at %0d without an outstanding lookup", response_text(r), cycle));
        return;
      end
      record = lookups_open.pop_front();
      record.answered = cycle;
      record.response = r;
      if (r.depth == LONG_WALK_DEPTH) begin
        long_edges.push_back(cycle);
        long_last_edge = cycle;
      end
      if (r.consumed && r.hit)
        void'(consumption_seen(record, 1));
      lookups_waiting.push_back(record);
      try_lookup_checks();
    endfunction

    function bit consumption_seen(exi_lookup_record record, bit first_try);
      exi_node m;
      int h;
      h = record.response.handle;
      m = null;
      if (history.exists(h))
        for (int i = 0; i < history[h].size(); i++) begin
          exi_node x;
          x = history[h][i];
          if (x.key == record.request.key && x.oneshot && x.action == record.response.action &&
              x.born_lo <= record.answered &&
              (x.term == TERM_NONE || ((x.term == TERM_CONSUMED || x.term == TERM_ENDED) && x.await_event))) begin
            m = x;
            break;
          end
        end
      if (m == null) begin
        if (first_try && inserts_open()) begin
          pending_consumptions.push_back(record);
          return 0;
        end
        if (first_try)
          fail($sformatf("lookup %s (accepted %0d) answered %s at %0d: consumed a node that is not a live one-shot node of that key",
                         lookup_text(record.request), record.accepted, response_text(record.response), record.answered));
        return 0;
      end
      m.await_event = 0;
      if (m.term == TERM_CONSUMED && record.accepted > m.claim_hi) begin
        fail($sformatf("lookup %s (accepted %0d) answered %s at %0d: consumed a node that was answered consumed before: %s",
                       lookup_text(record.request), record.accepted, response_text(record.response), record.answered,
                       m.text()));
        return 1;
      end
      if (m.term == TERM_ENDED)
        m.term = TERM_NONE;
      consumed_between(m, record.accepted, record.answered,
                       $sformatf("lookup %s (accepted %0d) answered %s at %0d", lookup_text(record.request),
                                 record.accepted, response_text(record.response), record.answered));
      return 1;
    endfunction

    function void retry_pending();
      exi_lookup_record waiting[$];
      notice_t expiries[$];
      longint cycles[$];
      waiting = pending_consumptions;
      pending_consumptions.delete();
      foreach (waiting[i])
        if (!consumption_seen(waiting[i], 0))
          pending_consumptions.push_back(waiting[i]);
      expiries = pending_expiries;
      cycles = pending_expiry_cycles;
      pending_expiries.delete();
      pending_expiry_cycles.delete();
      foreach (expiries[i])
        if (!expiry_seen(expiries[i], cycles[i], 0)) begin
          pending_expiries.push_back(expiries[i]);
          pending_expiry_cycles.push_back(cycles[i]);
        end
    endfunction

    function void try_lookup_checks();
      longint oldest_command;
      longint oldest_lookup;
      oldest_command = commands.size() > 0 ? commands[0].accepted : NEVER;
      oldest_lookup = lookups_open.size() > 0 ? lookups_open[0].accepted : NEVER;
      while (lookups_waiting.size() > 0) begin
        exi_lookup_record record;
        record = lookups_waiting[0];
        if (oldest_command <= record.answered || oldest_lookup < record.answered)
          break;
        if (pending_consumptions.size() > 0 && pending_consumptions[0].answered <= record.answered)
          break;
        void'(lookups_waiting.pop_front());
        check_lookup(record);
      end
    endfunction

    function bit reused_in_chain(bit [31:0] key, exi_node m);
      for (int i = 0; i < chains[key].size(); i++)
        if (chains[key][i] != m && chains[key][i].handle == m.handle)
          return 1;
      return 0;
    endfunction

    function void check_lookup(exi_lookup_record record);
      lookup_t q;
      response_t r;
      longint from;
      longint upto;
      int depth_low;
      int depth_high;
      bit found;
      string what;
      int errors_before;
      errors_before = errors;
      q = record.request;
      r = record.response;
      from = record.accepted;
      upto = record.answered;
      checked_lookups++;
      what = $sformatf("lookup %s (accepted %0d) answered %s at %0d", lookup_text(q), from, response_text(r), upto);
      if (r.context_id != q.context_id)
        fail($sformatf("%s: source context changed", what));
      depth_low = 0;
      depth_high = 0;
      found = 0;
      if (chains.exists(q.key)) begin
        for (int i = chains[q.key].size() - 1; i >= 0; i--) begin
          exi_node m;
          bit sure;
          m = chains[q.key][i];

          // a removed node may still be walked over for a while, so it may
          // count in the depth, but it never matches
          if (!possibly_walked(m, from, upto))
            continue;
          sure = surely_present(m, from, upto);

          // a handle freed and taken again inside the window names two
          // nodes of the chain, and only the action tells them apart
          if (r.hit && m.handle == int'(r.handle) && m.fits(q) && possibly_present(m, from, upto) &&
              !(r.action != m.action && reused_in_chain(q.key, m))) begin
            found = 1;
            if (r.depth < (depth_low + 1 > 7 ? 7 : depth_low + 1) || r.depth > (depth_high + 1 > 7 ? 7 : depth_high + 1))
              fail($sformatf("%s: depth outside %0d..%0d", what, depth_low + 1, depth_high + 1));
            if (r.consumed != m.oneshot)
              fail($sformatf("%s: consumed should be %0d for %s", what, m.oneshot, m.text()));
            if (r.action != m.action)
              fail($sformatf("%s: action should be %04h", what, m.action));
            break;
          end
          if (sure && m.fits(q)) begin
            fail($sformatf("%s: should have matched %s at depth %0d", what, m.text(), depth_low + 1));
            found = 1;
            break;
          end
          if (sure)
            depth_low++;
          depth_high++;
        end
      end
      if (r.hit && !found)
        fail($sformatf("%s: hit on a node that is not a possible match", what));
      if (!r.hit) begin
        if (r.consumed || r.action != 0 || r.handle != 0)
          fail($sformatf("%s: a miss must have consumed, action and handle zero", what));
        if (r.depth < (depth_low > 7 ? 7 : depth_low) || r.depth > (depth_high > 7 ? 7 : depth_high))
          fail($sformatf("%s: miss depth outside %0d..%0d", what, depth_low, depth_high));
      end
      if (errors > errors_before && verbose && chains.exists(q.key))
        for (int i = 0; i < chains[q.key].size(); i++)
          $display("  chain of %08h: %s", q.key, chains[q.key][i].text());
    endfunction

    // at a quiet point: everything answered and explained
    function void check_quiet(longint cycle);
      try_lookup_checks();
      if (commands.size() != 0)
        fail($sformatf("%0d commands still without a notice at %0d, first %s", commands.size(), cycle,
                       command_text(commands[0].command)));
      if (lookups_open.size() != 0)
        fail($sformatf("%0d lookups still without a response at %0d", lookups_open.size(), cycle));
      if (lookups_waiting.size() != 0)
        fail($sformatf("%0d lookups left unchecked at %0d", lookups_waiting.size(), cycle));
      foreach (pending_consumptions[i])
        fail($sformatf("lookup %s answered %s: consumed a node that is not a live one-shot node of that key",
                       lookup_text(pending_consumptions[i].request), response_text(pending_consumptions[i].response)));
      foreach (pending_expiries[i])
        fail($sformatf("expired notice %s: no expectation with that handle and action", notice_text(pending_expiries[i])));
      pending_consumptions.delete();
      pending_expiries.delete();
      pending_expiry_cycles.delete();
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < lane_nodes[l].size(); i++) begin
          exi_node m;
          m = lane_nodes[l][i];
          if (m.await_event)
            fail($sformatf("no %s seen for %s", m.term == TERM_CONSUMED ? "consuming lookup" :
                           m.term == TERM_ENDED ? "expired notice or consuming lookup" : "expired notice", m.text()));
          m.await_event = 0;
          if (m.term == TERM_NONE && timer_on && wheel_low(cycle) > m.due_hi + 2 && window_holds(m, cycle))
            fail($sformatf("no expired notice by wheel time %0d for %s", wheel_low(cycle), m.text()));
        end
    endfunction

    // handles of live nodes of one key, newest first
    function void live_handles(bit [31:0] key, ref int handles[$], ref int generations[$]);
      handles.delete();
      generations.delete();
      if (!chains.exists(key))
        return;
      for (int i = chains[key].size() - 1; i >= 0; i--) begin
        exi_node m;
        m = chains[key][i];
        if (!m.refused && m.term == TERM_NONE && m.born_hi != NEVER) begin
          handles.push_back(m.handle);
          generations.push_back(m.generation);
        end
      end
    endfunction

    function exi_node node_of(int handle);
      if (!history.exists(handle) || history[handle].size() == 0)
        return null;
      return history[handle][$];
    endfunction

    function void live_nodes(ref exi_node found[$]);
      found.delete();
      for (int l = 0; l < LANES; l++)
        for (int i = 0; i < lane_nodes[l].size(); i++)
          if (!lane_nodes[l][i].refused && lane_nodes[l][i].term == TERM_NONE && lane_nodes[l][i].born_hi != NEVER)
            found.push_back(lane_nodes[l][i]);
    endfunction

    function int live_in_lane(int lane);
      int n;
      n = 0;
      for (int i = 0; i < lane_nodes[lane].size(); i++)
        if (lane_nodes[lane][i].term == TERM_NONE && !lane_nodes[lane][i].refused)
          n++;
      return n;
    endfunction
  endclass

endpackage
