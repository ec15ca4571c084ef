module exi_walker
  import exi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // dispatch from ingress
  input  logic                                   disp_valid,
  input  dispatch_t                              disp,
  output logic                                   ctx_free,
  output logic                                   blocked_valid,
  output logic [4:0]                             blocked_slot,
  output logic                                   result_valid,
  output result_t                                result,

  // lock partition
  output logic                                   acq_valid,
  output logic [WALK_CONTEXTS-1:0]               acq_ctx,
  output logic [7:0]                             acq_row,
  output logic [21:0]                            acq_tag,
  input  logic                                   acq_ok,
  output logic [WALK_CONTEXTS-1:0]               lock_release,
  output logic [WALK_CONTEXTS-1:0][7:0]          ctx_row,
  output logic [WALK_CONTEXTS-1:0][21:0]         ctx_tag,

  // master bank port
  output logic                                   master_req,
  output logic [7:0]                             master_addr,
  input  logic                                   master_grant,
  input  logic [127:0]                           master_rdata,

  // node bank ports, index 0 bank A
  output logic [1:0]                             node_req,
  output logic [1:0][7:0]                        node_addr,
  input  logic [1:0]                             node_grant,
  input  logic [1:0][255:0]                      node_rdata,

  // claims and unlink posts
  output logic [WALK_CONTEXTS-1:0]               claim_valid,
  output node_index_t [WALK_CONTEXTS-1:0]        claim_node,
  output logic                                   unlink_valid,
  output logic [$clog2(WALK_CONTEXTS)-1:0]       unlink_ctx,
  output node_index_t                            unlink_node,
  output logic [7:0]                             unlink_row,
  output logic [21:0]                            unlink_tag,
  input  logic [WALK_CONTEXTS-1:0]               claim_clear,

  output logic                                   idle
);

  localparam int CTX = WALK_CONTEXTS;
  localparam int CTX_W = $clog2(WALK_CONTEXTS);
  localparam logic [1:0] LANE_ID = 2'(LANE);

  // one-hot, so that every state test is a single register
  typedef enum logic [7:0] {
    S_IDLE   = 8'h01,
    S_MREQ   = 8'h02,
    S_MREAD  = 8'h04,
    S_NREQ   = 8'h08,
    S_NREAD  = 8'h10,
    S_NDATA  = 8'h20,
    S_RESULT = 8'h40,
    S_HOLD   = 8'h80
  } ctx_state_t;

  // oldest requester, from each context's set of older contexts
  function automatic logic [CTX-1:0] pick_oldest(
    input logic [CTX-1:0]          request,
    input logic [CTX-1:0][CTX-1:0] older
  );
    logic [CTX-1:0] winner;
    for (int c = 0; c < CTX; c++) begin
      winner[c] = request[c] & ~|(request & older[c]);
    end
    return winner;
  endfunction

  function automatic logic [CTX-1:0] pick_lowest(input logic [CTX-1:0] request);
    logic [CTX-1:0] winner;
    logic           taken;
    winner = '0;
    taken = 1'b0;
    for (int c = 0; c < CTX; c++) begin
      winner[c] = request[c] & ~taken;
      taken = taken | request[c];
    end
    return winner;
  endfunction

  function automatic logic [2:0] saturate_inc(input logic [2:0] value);
    return (value == 3'd7) ? 3'd7 : value + 3'd1;
  endfunction

  // transport register
  // A dispatch sent with one credit more than the contexts waits here for a free context.
  logic      disp_pending;
  logic      disp_take;
  dispatch_t disp_q;
  logic      disp_gclk;

  exi_clock_gate u_disp_gate (
    .clk(clk),
    .enable(disp_valid),
    .test_enable(scan_en),
    .gclk(disp_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_pending <= 1'b0;
    end else begin
      disp_pending <= disp_valid | (disp_pending & ~disp_take);
    end
  end

  always_ff @(posedge disp_gclk) begin
    disp_q <= disp;
  end

  // context registers
  ctx_state_t [CTX-1:0]          state;
  logic [CTX-1:0][CTX-1:0]       older;
  logic [CTX-1:0][4:0]           slot;
  logic [CTX-1:0][7:0]           row;
  logic [CTX-1:0][21:0]          tag;
  node_index_t [CTX-1:0]         node;
  logic [CTX-1:0][2:0]           depth;
  logic [CTX-1:0]                res_hit;
  logic [CTX-1:0]                res_consumed;
  logic [CTX-1:0][15:0]          res_action;
  node_index_t [CTX-1:0]         res_node;
  logic [CTX-1:0]                claim_q;
  node_index_t [CTX-1:0]         claim_node_q;
  logic [CTX-1:0]                unlink_pending;
  logic [CTX-1:0][127:0]         cmp_addr;
  logic [CTX-1:0][15:0]          cmp_port;

  // state decode
  logic [CTX-1:0]      is_idle;
  logic [CTX-1:0]      is_mreq;
  logic [CTX-1:0]      is_nread;
  logic [CTX-1:0]      is_result;
  logic [CTX-1:0]      is_hold;
  logic [1:0][CTX-1:0] is_nreq;

  logic [CTX-1:0] is_mread;
  logic [CTX-1:0] is_ndata;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      is_idle[c] = state[c][0];
      is_mreq[c] = state[c][1];
      is_mread[c] = state[c][2];
      is_nread[c] = state[c][4];
      is_ndata[c] = state[c][5];
      is_result[c] = state[c][6];
      is_hold[c] = state[c][7];
      is_nreq[0][c] = state[c][3] & ~node[c].bank;
      is_nreq[1][c] = state[c][3] & node[c].bank;
    end
  end

  // allocation and lock check
  logic [CTX-1:0] free_pick;
  logic           alloc;
  logic           refuse;

  assign free_pick = pick_lowest(is_idle);
  assign disp_take = disp_pending & (|is_idle);
  assign acq_valid = disp_take;
  assign acq_ctx = free_pick;
  assign acq_row = disp_q.row;
  assign acq_tag = disp_q.tag;
  assign alloc = disp_take & acq_ok;
  assign refuse = disp_take & ~acq_ok;

  // master read, waiting contexts before the new one
  logic [CTX-1:0] master_pick;
  logic           master_retry;
  logic           master_issue;
  logic [7:0]     retry_row;
  logic [21:0]    retry_tag;

  assign master_pick = pick_oldest(is_mreq, older);
  assign master_retry = |is_mreq;

  always_comb begin
    retry_row = '0;
    retry_tag = '0;
    for (int c = 0; c < CTX; c++) begin
      retry_row = retry_row | (row[c] & {8{master_pick[c]}});
      retry_tag = retry_tag | (tag[c] & {22{master_pick[c]}});
    end
  end

  // a refused lookup's read is dropped
  assign master_req = master_retry | disp_take;
  assign master_addr = master_retry ? retry_row : disp_q.row;
  assign master_issue = master_req & master_grant;

  logic           mread_valid_q;
  logic [CTX-1:0] mread_ctx_q;
  logic [21:0]    mread_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mread_valid_q <= 1'b0;
    end else begin
      mread_valid_q <= master_issue & (master_retry | alloc);
    end
  end

  always_ff @(posedge clk) begin
    mread_ctx_q <= master_retry ? master_pick : free_pick;
    mread_tag_q <= master_retry ? retry_tag : disp_q.tag;
  end

  // tag compare
  way_t [WAYS-1:0] ways;
  logic [WAYS-1:0] way_hit;
  logic            master_hit;
  node_index_t     master_head;
  logic [CTX-1:0]  master_read_ctx;
  logic [CTX-1:0]  master_miss_ctx;

  assign ways = master_rdata;

  always_comb begin
    master_head = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_hit[w] = ways[w].valid & (ways[w].tag == mread_tag_q);
      master_head = master_head | (ways[w].head & {9{way_hit[w]}});
    end
  end

  assign master_hit = |way_hit;
  assign master_read_ctx = mread_ctx_q & {CTX{mread_valid_q}};
  assign master_miss_ctx = mread_ctx_q & {CTX{mread_valid_q & ~master_hit}};

  // node read issue, one per bank
  logic [1:0][CTX-1:0] node_pick;
  logic [1:0][CTX-1:0] node_issue_ctx;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      node_pick[b] = pick_oldest(is_nreq[b], older);
      node_req[b] = |is_nreq[b];
      node_addr[b] = '0;
      for (int c = 0; c < CTX; c++) begin
        node_addr[b] = node_addr[b] | (node[c].row & {8{node_pick[b][c]}});
      end
      node_issue_ctx[b] = node_pick[b] & {CTX{node_grant[b]}};
    end
  end

  // node read pipeline
  logic [1:0]           read_valid_q;
  logic [1:0][CTX-1:0]  read_ctx_q;
  logic [1:0][7:0]      read_row_q;
  logic [1:0]           data_valid_q;
  logic [1:0][CTX-1:0]  data_ctx_q;
  logic [1:0][7:0]      data_row_q;
  logic [1:0][15:0]     data_action;
  logic [1:0]           data_one_shot;
  logic [1:0]           data_next_valid;
  node_index_t [1:0]    data_next;
  logic [1:0]           decide;
  logic [1:0]           match;
  logic [1:0][CTX-1:0]  compare_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= '0;
      data_valid_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        read_valid_q[b] <= |node_issue_ctx[b];
        data_valid_q[b] <= read_valid_q[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      read_ctx_q[b] <= node_issue_ctx[b];
      read_row_q[b] <= node_addr[b];
      data_ctx_q[b] <= read_ctx_q[b];
      data_row_q[b] <= read_row_q[b];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    /* verilator lint_off UNUSEDSIGNAL */
    node_t        node_word;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [127:0] own_addr;
    logic [15:0]  own_port;
    logic [127:0] prefix_mask;
    logic         addr_equal;
    logic         port_equal;
    logic         data_gclk;

    assign node_word = node_rdata[b];

    // the context's compare bits are chosen before the data arrives
    always_comb begin
      own_addr = '0;
      own_port = '0;
      for (int c = 0; c < CTX; c++) begin
        own_addr = own_addr | (cmp_addr[c] & {128{read_ctx_q[b][c]}});
        own_port = own_port | (cmp_port[c] & {16{read_ctx_q[b][c]}});
      end
    end

    // address and port compare in the data cycle
    for (genvar i = 0; i < 128; i++) begin : g_mask
      assign prefix_mask[i] = node_word.prefix_len > 8'(127 - i);
    end

    assign addr_equal = ~|((node_word.remote_addr ^ own_addr) & prefix_mask);
    assign port_equal = ~|((node_word.remote_port ^ own_port) & node_word.port_mask);

    // claim check in the data cycle
    // A claim made by this bank's compare in the same cycle is caught by comparing its row with the row read.
    logic claimed_now;
    logic same_node_claim;

    always_comb begin
      claimed_now = 1'b0;
      for (int c = 0; c < CTX; c++) begin
        claimed_now = claimed_now | (claim_q[c] & (claim_node_q[c] == {1'(b), read_row_q[b]}));
      end
    end

    assign same_node_claim = match[b] & data_one_shot[b] & (data_row_q[b] == read_row_q[b]);

    exi_clock_gate u_data_gate (
      .clk(clk),
      .enable(read_valid_q[b]),
      .test_enable(scan_en),
      .gclk(data_gclk)
    );

    logic         fields_equal_q;
    logic         claimed_q;
    logic [15:0]  action_q;
    logic         one_shot_q;
    logic         next_valid_q;
    node_index_t  next_q;

    always_ff @(posedge data_gclk) begin
      fields_equal_q <= (node_word.state == NODE_LIVE) & addr_equal & port_equal;
      claimed_q <= claimed_now | same_node_claim;
      action_q <= node_word.action;
      one_shot_q <= node_word.one_shot;
      next_valid_q <= node_word.chain_next_valid;
      next_q <= node_word.chain_next;
    end

    assign data_action[b] = action_q;
    assign data_one_shot[b] = one_shot_q;
    assign data_next_valid[b] = next_valid_q;
    assign data_next[b] = next_q;

    assign match[b] = data_valid_q[b] & fields_equal_q & ~claimed_q;
    assign decide[b] = match[b] | (data_valid_q[b] & ~data_next_valid[b]);
    assign compare_ctx[b] = data_ctx_q[b] & {CTX{data_valid_q[b]}};
  end

  // decisions of this cycle
  logic [CTX-1:0] decide_ctx;
  logic [CTX-1:0] decide_a;
  logic [CTX-1:0] decide_b;

  assign decide_a = compare_ctx[0] & {CTX{decide[0]}};
  assign decide_b = compare_ctx[1] & {CTX{decide[1]}};
  assign decide_ctx = decide_a | decide_b | master_miss_ctx;
  assign lock_release = decide_ctx;

  // result register
  // Waiting contexts go first, oldest first, then bank A and then bank B.
  logic [CTX-1:0] result_pick;
  logic [CTX-1:0] send_ctx;
  logic           send_any;
  logic           send_hit;
  logic           send_consumed;
  logic [15:0]    send_action;
  node_index_t    send_node;
  logic [4:0]     send_slot;
  logic [2:0]     send_depth;

  assign result_pick = pick_oldest(is_result, older);

  always_comb begin
    send_hit = 1'b0;
    send_consumed = 1'b0;
    send_action = '0;
    send_node = '0;
    if (|is_result) begin
      send_ctx = result_pick;
      for (int c = 0; c < CTX; c++) begin
        send_hit = send_hit | (res_hit[c] & result_pick[c]);
        send_consumed = send_consumed | (res_consumed[c] & result_pick[c]);
        send_action = send_action | (res_action[c] & {16{result_pick[c]}});
        send_node = send_node | (res_node[c] & {9{result_pick[c]}});
      end
    end else if (decide[0]) begin
      send_ctx = compare_ctx[0];
      send_hit = match[0];
      send_consumed = match[0] & data_one_shot[0];
      send_action = data_action[0] & {16{match[0]}};
      send_node = {1'b0, data_row_q[0]};
    end else begin
      send_ctx = compare_ctx[1] & {CTX{decide[1]}};
      send_hit = match[1];
      send_consumed = match[1] & data_one_shot[1];
      send_action = data_action[1] & {16{match[1]}};
      send_node = {1'b1, data_row_q[1]};
    end
  end

  always_comb begin
    send_slot = '0;
    send_depth = '0;
    for (int c = 0; c < CTX; c++) begin
      send_slot = send_slot | (slot[c] & {5{send_ctx[c]}});
      send_depth = send_depth | (depth[c] & {3{send_ctx[c]}});
    end
  end

  assign send_any = |send_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= send_any;
    end
  end

  always_ff @(posedge clk) begin
    result.slot <= send_slot;
    result.hit <= send_hit;
    result.consumed <= send_consumed;
    result.action <= send_action;
    result.handle <= send_hit ? {LANE_ID, send_node} : 11'd0;
    result.depth <= send_depth;
  end

  // context state
  logic [CTX-1:0] to_idle;

  always_comb begin
    for (int c = 0; c < CTX; c++) begin
      to_idle[c] = send_ctx[c] & ~(send_consumed & (is_ndata[c] | (claim_q[c] & ~claim_clear[c])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CTX; c++) begin
        state[c] <= S_IDLE;
      end
    end else begin
      for (int c = 0; c < CTX; c++) begin
        if (is_idle[c]) begin
          if (alloc & free_pick[c]) begin
            state[c] <= (master_issue & ~master_retry) ? S_MREAD : S_MREQ;
          end
        end else if (is_mreq[c]) begin
          if (master_issue & master_pick[c]) begin
            state[c] <= S_MREAD;
          end
        end else if (is_mread[c]) begin
          state[c] <= master_hit ? S_NREQ : S_RESULT;
        end else if (state[c][3]) begin
          if (node_issue_ctx[0][c] | node_issue_ctx[1][c]) begin
            state[c] <= S_NREAD;
          end
        end else if (is_nread[c]) begin
          state[c] <= S_NDATA;
        end else if (is_ndata[c]) begin
          if (!decide_ctx[c]) begin
            state[c] <= S_NREQ;
          end else if (to_idle[c]) begin
            state[c] <= S_IDLE;
          end else if (send_ctx[c]) begin
            state[c] <= S_HOLD;
          end else begin
            state[c] <= S_RESULT;
          end
        end else if (is_result[c]) begin
          if (to_idle[c]) begin
            state[c] <= S_IDLE;
          end else if (send_ctx[c]) begin
            state[c] <= S_HOLD;
          end
        end else if (is_hold[c]) begin
          if (claim_clear[c]) begin
            state[c] <= S_IDLE;
          end
        end else begin
          state[c] <= S_IDLE;
        end
      end
    end
  end

  // age: a new context is younger than every other
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int c = 0; c < CTX; c++) begin
        for (int j = 0; j < CTX; j++) begin
          if (alloc & free_pick[c]) begin
            older[c][j] <= (j != c);
          end else if (alloc & free_pick[j]) begin
            older[c][j] <= 1'b0;
          end
        end
      end
    end
  end

  // context fields
  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (disp_take & free_pick[c]) begin
        slot[c] <= disp_q.slot;
        row[c] <= disp_q.row;
        tag[c] <= disp_q.tag;
      end
      // the head is loaded even on a miss, where it is never used
      if (master_read_ctx[c]) begin
        node[c] <= master_head;
      end else if (compare_ctx[0][c]) begin
        node[c] <= data_next[0];
      end else if (compare_ctx[1][c]) begin
        node[c] <= data_next[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (disp_take & free_pick[c]) begin
        depth[c] <= 3'd0;
      end else if (is_nread[c]) begin
        depth[c] <= saturate_inc(depth[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (decide_a[c]) begin
        res_hit[c] <= match[0];
        res_consumed[c] <= match[0] & data_one_shot[0];
        res_action[c] <= data_action[0] & {16{match[0]}};
        res_node[c] <= {1'b0, data_row_q[0]};
      end else if (decide_b[c]) begin
        res_hit[c] <= match[1];
        res_consumed[c] <= match[1] & data_one_shot[1];
        res_action[c] <= data_action[1] & {16{match[1]}};
        res_node[c] <= {1'b1, data_row_q[1]};
      end else if (master_read_ctx[c]) begin
        res_hit[c] <= 1'b0;
        res_consumed[c] <= 1'b0;
        res_action[c] <= '0;
        res_node[c] <= '0;
      end
    end
  end

  // compare bits, loaded once at allocation
  for (genvar c = 0; c < CTX; c++) begin : g_copy
    logic         copy_gclk;
    logic [127:0] copy_addr;
    logic [15:0]  copy_port;

    exi_clock_gate u_copy_gate (
      .clk(clk),
      .enable(disp_take & free_pick[c]),
      .test_enable(scan_en),
      .gclk(copy_gclk)
    );

    always_ff @(posedge copy_gclk) begin
      copy_addr <= disp_q.remote_addr;
      copy_port <= disp_q.remote_port;
    end

    assign cmp_addr[c] = copy_addr;
    assign cmp_port[c] = copy_port;
  end

  // claim registers
  logic [CTX-1:0] claim_set;

  assign claim_set = (decide_a & {CTX{match[0] & data_one_shot[0]}}) | (decide_b & {CTX{match[1] & data_one_shot[1]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_q <= '0;
    end else begin
      claim_q <= (claim_q & ~claim_clear) | claim_set;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CTX; c++) begin
      if (decide_a[c]) begin
        claim_node_q[c] <= {1'b0, data_row_q[0]};
      end else if (decide_b[c]) begin
        claim_node_q[c] <= {1'b1, data_row_q[1]};
      end
    end
  end

  assign claim_valid = claim_q;
  assign claim_node = claim_node_q;

  // unlink posts, one a cycle, oldest first
  logic [CTX-1:0]   unlink_pick;
  logic [CTX_W-1:0] unlink_index;
  node_index_t      unlink_pick_node;
  logic [7:0]       unlink_pick_row;
  logic [21:0]      unlink_pick_tag;

  assign unlink_pick = pick_oldest(unlink_pending, older);

  always_comb begin
    unlink_index = '0;
    unlink_pick_node = '0;
    unlink_pick_row = '0;
    unlink_pick_tag = '0;
    for (int c = 0; c < CTX; c++) begin
      unlink_index = unlink_index | (CTX_W'(c) & {CTX_W{unlink_pick[c]}});
      unlink_pick_node = unlink_pick_node | (claim_node_q[c] & {9{unlink_pick[c]}});
      unlink_pick_row = unlink_pick_row | (row[c] & {8{unlink_pick[c]}});
      unlink_pick_tag = unlink_pick_tag | (tag[c] & {22{unlink_pick[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlink_pending <= '0;
      unlink_valid <= 1'b0;
    end else begin
      unlink_pending <= (unlink_pending & ~unlink_pick) | claim_set;
      unlink_valid <= |unlink_pending;
    end
  end

  always_ff @(posedge clk) begin
    unlink_ctx <= unlink_index;
    unlink_node <= unlink_pick_node;
    unlink_row <= unlink_pick_row;
    unlink_tag <= unlink_pick_tag;
  end

  // credits
  // A result's credit leaves at once. Those of refusals and cleared claims are counted and follow.
  logic       free_by_result;
  logic       free_by_clear;
  logic [2:0] owed;
  logic [2:0] owed_total;

  logic       parked_free;

  // equal to a sent context going idle, written out for a short path
  assign parked_free = |(result_pick & (~res_consumed | ~claim_q | claim_clear));
  assign free_by_result = (|is_result) ? parked_free : (decide[0] ? ~(match[0] & data_one_shot[0]) : (decide[1] & ~(match[1] & data_one_shot[1])));
  assign free_by_clear = |(is_hold & claim_clear);
  assign owed_total = owed + {2'b00, refuse} + {2'b00, free_by_clear};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_valid <= 1'b0;
      ctx_free <= 1'b0;
      owed <= '0;
    end else begin
      blocked_valid <= refuse;
      ctx_free <= free_by_result | (owed_total != 3'd0);
      if (free_by_result || owed_total == 3'd0) begin
        owed <= owed_total;
      end else begin
        owed <= owed_total - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    blocked_slot <= disp_q.slot;
  end

  assign ctx_row = row;
  assign ctx_tag = tag;

  assign idle = (&is_idle) & ~disp_pending & ~(|unlink_pending) & ~unlink_valid & ~result_valid & ~blocked_valid & ~ctx_free & (owed == 3'd0);

endmodule
