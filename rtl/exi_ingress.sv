module exi_ingress
  import exi_pkg::*;
#(
  parameter int RESULT_STAGES = 2
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    lkreq_valid,
  output logic                    lkreq_ready,
  input  logic [LKREQ_W-1:0]      lkreq_data,
  output logic                    lkrsp_valid,
  input  logic                    lkrsp_ready,
  output logic [LKRSP_W-1:0]      lkrsp_data,

  input  logic [63:0]             seed,
  input  logic                    lookup_enable,
  input  logic                    init_done,
  input  logic                    bist_mode,
  output logic                    idle,
  output logic                    long_walk,

  output logic [LANES-1:0]        disp_valid,
  output dispatch_t [LANES-1:0]   disp,
  input  logic [LANES-1:0]        ctx_free,
  input  logic [LANES-1:0]        blocked_valid,
  input  logic [LANES-1:0][4:0]   blocked_slot,
  input  logic [LANES-1:0]        lock_retry,
  input  logic [LANES-1:0]        result_valid,
  input  result_t [LANES-1:0]     result,

  input  bist_bus_t               bist_bus,
  output logic [LANES-1:0]        bist_fail
);

  localparam int CREDIT_W = $clog2(WALK_CONTEXTS + 2);
  localparam int QUEUE_WORD_W = 4 * 46;
  localparam int SLOT_WORD_W = 22 + 8 + 128 + 16;
  localparam int ORDER_W = $clog2(REORDER_DEPTH);
  localparam int COUNT_W = ORDER_W + 1;

  typedef struct packed {
    logic        hit;
    logic        consumed;
    logic [15:0] action;
    logic [10:0] handle;
    logic [2:0]  depth;
  } answer_t;

  // request register and hash stages
  logic                accept;
  logic                request_valid;
  lkreq_t              request;
  logic [4:0]          request_slot;
  logic [ORDER_W-1:0]  request_order;
  logic                stage1_valid;
  logic [4:0]          stage1_slot;
  logic [127:0]        stage1_remote_addr;
  logic [15:0]         stage1_remote_port;
  logic                stage2_valid;
  logic [4:0]          stage2_slot;
  logic [127:0]        stage2_remote_addr;
  logic [15:0]         stage2_remote_port;
  hash_t               stage2_hash;

  // slot queue; the pad bits above the slot word are written as zero and never read
  logic [QUEUE_WORD_W-1:0] queue_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_WORD_W-1:0] queue_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    read1_valid;
  logic [1:0]              read1_lane;
  logic [4:0]              read1_slot;
  dispatch_t               queue_dispatch;
  dispatch_t               bypass_dispatch;

  // queue slot pool and the reorder place of each slot
  logic [SLOTS-1:0]        slot_free;
  logic [5:0]              free_count;
  logic [4:0]              alloc_slot;
  logic [ORDER_W-1:0]      slot_order [SLOTS];
  logic [SLOTS-1:0]        slot_freed;
  logic [2:0]              freed_count;
  logic [6:0]              free_after;

  // lists and credits
  logic [4:0]              next_slot [SLOTS];
  logic [LANES-1:0]        pending_valid;
  logic [LANES-1:0][4:0]   pending_head;
  logic [LANES-1:0][4:0]   pending_tail;
  logic [LANES-1:0]        wait_valid;
  logic [LANES-1:0][4:0]   wait_head;
  logic [LANES-1:0][4:0]   wait_tail;
  logic [LANES-1:0]        wait_released;
  logic [LANES-1:0][4:0]   wait_mark;
  logic [LANES-1:0][CREDIT_W-1:0] credit;
  logic [LANES-1:0]        blocked_seen;
  logic [LANES-1:0][4:0]   blocked_slot_seen;
  logic [LANES-1:0]        retry_seen;
  logic [1:0]              last_grant;

  logic [LANES-1:0]        has_credit;
  logic [LANES-1:0]        bypass_open;
  logic                    bypass;
  logic                    append;
  logic [LANES-1:0]        candidate;
  logic [LANES-1:0]        take_wait;
  logic [LANES-1:0]        grant;
  logic                    pop;
  logic [1:0]              pop_lane;
  logic [4:0]              pop_slot;
  logic [4:0]              pop_next;
  logic [LANES-1:0]        spend;
  logic [LANES-1:0]        pop_pending;
  logic [LANES-1:0]        pop_wait;
  logic [LANES-1:0]        append_pending;
  logic [LANES-1:0]        pending_left;
  logic [LANES-1:0]        wait_left;
  logic [LANES-1:0][4:0]   pending_head_left;
  logic [LANES-1:0][4:0]   wait_head_left;

  // reorder buffer
  logic [LANES-1:0]        answer_valid [RESULT_STAGES];
  result_t [LANES-1:0]     answer [RESULT_STAGES];
  logic [LANES-1:0][ORDER_W-1:0] answer_order [1:RESULT_STAGES-1];
  logic [LANES-1:0]        arrived_valid;
  result_t [LANES-1:0]     arrived;
  logic [LANES-1:0][ORDER_W-1:0] arrived_order;
  logic [ORDER_W-1:0]      tail;
  logic [ORDER_W-1:0]      head;
  logic [ORDER_W:0]        used;
  logic [REORDER_DEPTH-1:0] done;
  answer_t                 entry [REORDER_DEPTH];
  logic [1:0]              source [REORDER_DEPTH];
  logic [REORDER_DEPTH-1:0] entry_write;
  answer_t [REORDER_DEPTH-1:0] entry_data;
  logic [LANES-1:0]        arrived_at_head;
  logic                    head_ready;
  answer_t                 head_answer;
  logic                    release_head;
  logic [ORDER_W:0]        used_kept;
  logic                    ready_if_accept;
  logic                    ready_if_not;
  logic                    lookups_allowed;

  // request register, cycle 0
  assign accept = lkreq_valid & lkreq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    request <= lkreq_t'(lkreq_data);
    request_slot <= alloc_slot;
    request_order <= tail;
  end

  // hash, cycles 1 and 2
  exi_hash u_hash (
    .clk(clk),
    .key({request.addr_index, request.local_port, request.protocol}),
    .seed(seed),
    .hash(stage2_hash)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= request_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_slot <= request_slot;
    stage1_remote_addr <= request.remote_addr;
    stage1_remote_port <= request.remote_port;
    stage2_slot <= stage1_slot;
    stage2_remote_addr <= stage1_remote_addr;
    stage2_remote_port <= stage1_remote_port;
  end

  // source context of each reorder place, and the place of each queue slot
  always_ff @(posedge clk) begin
    if (request_valid) begin
      source[request_order] <= request.source;
      slot_order[request_slot] <= request_order;
    end
  end

  // queue slots: the lowest free one is taken at acceptance, and a slot is free
  // again once its walk's decision is back, ahead of the in-order response
  always_comb begin
    alloc_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_free[s]) begin
        alloc_slot = 5'(s);
      end
    end
  end

  always_comb begin
    slot_freed = '0;
    freed_count = '0;
    for (int l = 0; l < LANES; l++) begin
      if (answer_valid[0][l]) begin
        slot_freed[answer[0][l].slot] = 1'b1;
        freed_count = freed_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_free <= '1;
      free_count <= 6'(SLOTS);
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_free[s] <= (slot_free[s] & ~(accept & (alloc_slot == 5'(s)))) | slot_freed[s];
      end
      free_count <= free_count + {3'd0, freed_count} - {5'd0, accept};
    end
  end

  // queue write and bypass decision, cycle 3
  assign queue_wdata = {{(QUEUE_WORD_W - SLOT_WORD_W){1'b0}}, stage2_hash.tag, stage2_hash.row, stage2_remote_addr, stage2_remote_port};

  exi_sram_queue u_queue0 (
    .clk(clk),
    .rst_n(rst_n),
    .we(stage2_valid),
    .waddr(stage2_slot),
    .wdata(queue_wdata[45:0]),
    .re(pop),
    .raddr(pop_slot),
    .rdata(queue_rdata[45:0]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[0])
  );

  exi_sram_queue u_queue1 (
    .clk(clk),
    .rst_n(rst_n),
    .we(stage2_valid),
    .waddr(stage2_slot),
    .wdata(queue_wdata[91:46]),
    .re(pop),
    .raddr(pop_slot),
    .rdata(queue_rdata[91:46]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[1])
  );

  exi_sram_queue u_queue2 (
    .clk(clk),
    .rst_n(rst_n),
    .we(stage2_valid),
    .waddr(stage2_slot),
    .wdata(queue_wdata[137:92]),
    .re(pop),
    .raddr(pop_slot),
    .rdata(queue_rdata[137:92]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[2])
  );

  exi_sram_queue u_queue3 (
    .clk(clk),
    .rst_n(rst_n),
    .we(stage2_valid),
    .waddr(stage2_slot),
    .wdata(queue_wdata[183:138]),
    .re(pop),
    .raddr(pop_slot),
    .rdata(queue_rdata[183:138]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[3])
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_state
    assign has_credit[l] = (credit[l] != '0);
    assign bypass_open[l] = has_credit[l] & ~pending_valid[l] & ~wait_released[l] & ~(read1_valid & (read1_lane == 2'(l)));
  end

  assign bypass = stage2_valid & bypass_open[stage2_hash.lane];
  assign append = stage2_valid & ~bypass_open[stage2_hash.lane];

  // dispatch: a queue read lands one cycle after its pop, a bypass in cycle 3
  assign queue_dispatch.slot = read1_slot;
  assign queue_dispatch.tag = queue_rdata[173:152];
  assign queue_dispatch.row = queue_rdata[151:144];
  assign queue_dispatch.remote_addr = queue_rdata[143:16];
  assign queue_dispatch.remote_port = queue_rdata[15:0];

  assign bypass_dispatch.slot = stage2_slot;
  assign bypass_dispatch.tag = stage2_hash.tag;
  assign bypass_dispatch.row = stage2_hash.row;
  assign bypass_dispatch.remote_addr = stage2_remote_addr;
  assign bypass_dispatch.remote_port = stage2_remote_port;

  for (genvar l = 0; l < LANES; l++) begin : g_dispatch
    logic from_queue;
    assign from_queue = read1_valid & (read1_lane == 2'(l));
    assign disp_valid[l] = from_queue | (bypass & (stage2_hash.lane == 2'(l)));
    assign disp[l] = from_queue ? queue_dispatch : bypass_dispatch;
  end

  // pop arbitration, one queue read a cycle, round robin over lanes
  // a released lock-wait list goes ahead of the pending list
  for (genvar l = 0; l < LANES; l++) begin : g_candidate
    assign take_wait[l] = wait_released[l];
    assign candidate[l] = has_credit[l] & (wait_released[l] | pending_valid[l]);
  end

  always_comb begin
    grant = '0;
    pop_lane = last_grant;
    for (int step = 1; step <= LANES; step++) begin
      if (grant == '0 && candidate[2'(last_grant + 2'(step))]) begin
        grant[2'(last_grant + 2'(step))] = 1'b1;
        pop_lane = 2'(last_grant + 2'(step));
      end
    end
  end

  assign pop = |candidate;
  assign pop_slot = take_wait[pop_lane] ? wait_head[pop_lane] : pending_head[pop_lane];
  assign pop_next = next_slot[pop_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      last_grant <= 2'd3;
    end else begin
      read1_valid <= pop;
      if (pop) begin
        last_grant <= pop_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    read1_lane <= pop_lane;
    read1_slot <= pop_slot;
  end

  // lock returns, one transport register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_seen <= '0;
      retry_seen <= '0;
    end else begin
      blocked_seen <= blocked_valid;
      retry_seen <= lock_retry;
    end
  end

  always_ff @(posedge clk) begin
    blocked_slot_seen <= blocked_slot;
  end

  // credits; a returned credit counts from the next cycle
  // one credit more than contexts, because each lane holds one dispatch waiting for a context
  for (genvar l = 0; l < LANES; l++) begin : g_credit
    assign spend[l] = grant[l] | (bypass & (stage2_hash.lane == 2'(l)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[l] <= CREDIT_W'(WALK_CONTEXTS + 1);
      end else if (spend[l] && !ctx_free[l]) begin
        credit[l] <= credit[l] - 1'b1;
      end else if (!spend[l] && ctx_free[l]) begin
        credit[l] <= credit[l] + 1'b1;
      end
    end
  end

  // pending and lock-wait lists, linked through next_slot
  for (genvar l = 0; l < LANES; l++) begin : g_list
    assign pop_pending[l] = grant[l] & ~take_wait[l];
    assign pop_wait[l] = grant[l] & take_wait[l];
    assign append_pending[l] = append & (stage2_hash.lane == 2'(l));
    assign pending_left[l] = pending_valid[l] & ~(pop_pending[l] & (pending_head[l] == pending_tail[l]));
    assign wait_left[l] = wait_valid[l] & ~(pop_wait[l] & (wait_head[l] == wait_tail[l]));
    assign pending_head_left[l] = pop_pending[l] ? pop_next : pending_head[l];
    assign wait_head_left[l] = pop_wait[l] ? pop_next : wait_head[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending_valid[l] <= 1'b0;
        wait_valid[l] <= 1'b0;
        wait_released[l] <= 1'b0;
      end else begin
        pending_valid[l] <= pending_left[l] | append_pending[l];
        wait_valid[l] <= wait_left[l] | blocked_seen[l];
        if (retry_seen[l]) begin
          wait_released[l] <= wait_left[l] | blocked_seen[l];
        end else if (pop_wait[l] && (wait_head[l] == wait_mark[l])) begin
          wait_released[l] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (append_pending[l]) begin
        pending_tail[l] <= stage2_slot;
      end
      if (append_pending[l] && !pending_left[l]) begin
        pending_head[l] <= stage2_slot;
      end else begin
        pending_head[l] <= pending_head_left[l];
      end
      if (blocked_seen[l]) begin
        wait_tail[l] <= blocked_slot_seen[l];
      end
      if (blocked_seen[l] && !wait_left[l]) begin
        wait_head[l] <= blocked_slot_seen[l];
      end else begin
        wait_head[l] <= wait_head_left[l];
      end
      if (retry_seen[l]) begin
        wait_mark[l] <= blocked_seen[l] ? blocked_slot_seen[l] : wait_tail[l];
      end
    end
  end

  // a slot is in at most one list, so the tails written here are distinct
  for (genvar s = 0; s < SLOTS; s++) begin : g_next
    always_ff @(posedge clk) begin
      for (int l = 0; l < LANES; l++) begin
        if (append_pending[l] && pending_left[l] && (pending_tail[l] == 5'(s))) begin
          next_slot[s] <= stage2_slot;
        end
        if (blocked_seen[l] && wait_left[l] && (wait_tail[l] == 5'(s))) begin
          next_slot[s] <= blocked_slot_seen[l];
        end
      end
    end
  end

  // results, transport registers in cycles 9 and 10
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid[0] <= '0;
    end else begin
      answer_valid[0] <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    answer[0] <= result;
  end

  // the reorder place of a result is looked up in the second transport stage
  for (genvar t = 1; t < RESULT_STAGES; t++) begin : g_transport
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        answer_valid[t] <= '0;
      end else begin
        answer_valid[t] <= answer_valid[t-1];
      end
    end

    always_ff @(posedge clk) begin
      answer[t] <= answer[t-1];
      for (int l = 0; l < LANES; l++) begin
        answer_order[t][l] <= (t == 1) ? slot_order[answer[t-1][l].slot] : answer_order[t-1][l];
      end
    end
  end

  assign arrived_valid = answer_valid[RESULT_STAGES-1];
  assign arrived = answer[RESULT_STAGES-1];
  assign arrived_order = answer_order[RESULT_STAGES-1];

  // reorder buffer entries, written by place, one port a lane
  for (genvar s = 0; s < REORDER_DEPTH; s++) begin : g_entry
    always_comb begin
      entry_write[s] = 1'b0;
      entry_data[s] = '0;
      for (int l = 0; l < LANES; l++) begin
        if (arrived_valid[l] && (arrived_order[l] == ORDER_W'(s))) begin
          entry_write[s] = 1'b1;
          entry_data[s] = {arrived[l].hit, arrived[l].consumed, arrived[l].action, arrived[l].handle, arrived[l].depth};
        end
      end
    end

    logic    entry_clock;
    answer_t entry_value;

    exi_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_write[s]),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_value <= entry_data[s];
    end

    assign entry[s] = entry_value;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done[s] <= 1'b0;
      end else begin
        done[s] <= (done[s] | entry_write[s]) & ~(release_head & (head == ORDER_W'(s)));
      end
    end
  end

  // head of the buffer to the response register, cycle 11
  always_comb begin
    head_answer = entry[head];
    for (int l = 0; l < LANES; l++) begin
      arrived_at_head[l] = arrived_valid[l] & (arrived_order[l] == head);
      if (arrived_at_head[l]) begin
        head_answer = {arrived[l].hit, arrived[l].consumed, arrived[l].action, arrived[l].handle, arrived[l].depth};
      end
    end
  end

  assign head_ready = done[head] | (|arrived_at_head);
  assign release_head = head_ready & (~lkrsp_valid | lkrsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkrsp_valid <= 1'b0;
      lkrsp_data <= '0;
      head <= '0;
    end else begin
      if (release_head) begin
        lkrsp_valid <= 1'b1;
        lkrsp_data <= {source[head], head_answer};
        head <= head + 1'b1;
      end else if (lkrsp_ready) begin
        lkrsp_valid <= 1'b0;
      end
    end
  end

  // long-walk pulse, taken from the response that transfers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      long_walk <= 1'b0;
    end else begin
      long_walk <= lkrsp_valid & lkrsp_ready & (lkrsp_data[2:0] == 3'd7);
    end
  end

  // outstanding count and registered ready; a lookup counts until its
  // response has left, and needs a free queue slot
  assign lookups_allowed = lookup_enable & init_done & ~bist_mode;
  assign used_kept = used - {{ORDER_W{1'b0}}, lkrsp_valid & lkrsp_ready};
  assign free_after = {1'b0, free_count} + {4'd0, freed_count};
  assign ready_if_accept = lookups_allowed & (used_kept < COUNT_W'(REORDER_DEPTH - 1)) & (free_after > 7'd1);
  assign ready_if_not = lookups_allowed & (used_kept < COUNT_W'(REORDER_DEPTH)) & (free_after != 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      used <= '0;
      lkreq_ready <= 1'b0;
    end else begin
      if (accept) begin
        tail <= tail + 1'b1;
      end
      used <= used_kept + {{ORDER_W{1'b0}}, accept};
      lkreq_ready <= accept ? ready_if_accept : ready_if_not;
    end
  end

  assign idle = (used == '0);

endmodule
