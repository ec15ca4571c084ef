module exi_engine
  import exi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             cmd_valid,
  input  job_t                             cmd_job,
  output logic                             cmd_ready,
  output logic                             ntf_valid,
  output ntf_t                             ntf,
  input  logic                             ntf_ready,

  output logic                             treq_valid,
  output treq_t                            treq,
  input  logic                             treq_ready,
  input  logic                             mj_valid,
  input  micro_job_t                       mj,
  output logic                             mj_ready,
  output logic                             mj_reply_valid,
  output micro_reply_t                     mj_reply,
  input  logic                             exp_valid,
  input  expiry_t                          exp,
  output logic                             exp_ready,
  input  logic [15:0]                      wheel_time,

  input  logic                             init_start,
  output logic                             init_done,
  output logic [9:0]                       live_count,
  output logic                             idle,

  output logic                             eng_master_req,
  output logic                             eng_master_we,
  output logic [7:0]                       eng_master_addr,
  output logic [127:0]                     eng_master_wdata,
  input  logic                             eng_master_grant,
  input  logic [127:0]                     master_rdata,

  output logic [1:0]                       eng_node_req,
  output logic [1:0]                       eng_node_we,
  output logic [1:0][7:0]                  eng_node_addr,
  output logic [1:0][255:0]                eng_node_wdata,
  input  logic [1:0]                       eng_node_grant,
  input  logic [1:0][255:0]                node_rdata,

  output logic                             eng_lock_valid,
  output logic [7:0]                       eng_lock_row,
  output logic [21:0]                      eng_lock_tag,
  input  logic                             eng_lock_grant,
  output logic                             eng_lock_release,

  input  logic [WALK_CONTEXTS-1:0]         claim_valid,
  input  node_index_t [WALK_CONTEXTS-1:0]  claim_node,
  input  logic                             unlink_valid,
  input  logic [$clog2(WALK_CONTEXTS)-1:0] unlink_ctx,
  input  node_index_t                      unlink_node,
  input  logic [7:0]                       unlink_row,
  input  logic [21:0]                      unlink_tag,
  output logic [WALK_CONTEXTS-1:0]         claim_clear
);

  localparam int CONTEXT_W = $clog2(WALK_CONTEXTS);
  localparam logic [1:0] LANE_ID = 2'(LANE);

  typedef enum logic [4:0] {
    ENG_RESET,
    ENG_INIT,
    ENG_IDLE,
    ENG_MICRO_READ,
    ENG_MICRO_CAPTURE,
    ENG_MICRO_MODIFY,
    ENG_MICRO_WRITE,
    ENG_REFILL_READ,
    ENG_REFILL_CAPTURE,
    ENG_PARK,
    ENG_AHEAD_READ,
    ENG_AHEAD_CAPTURE,
    ENG_AHEAD_DECIDE,
    ENG_AHEAD_MASTER,
    ENG_AHEAD_TAG,
    ENG_JOB_READ,
    ENG_JOB_CAPTURE,
    ENG_JOB_CHECK,
    ENG_WALK_START,
    ENG_WALK_ISSUE,
    ENG_WALK_WAIT,
    ENG_WALK_CAPTURE,
    ENG_WALK_CHECK,
    ENG_END,
    ENG_FINISH
  } engine_state_t;

  typedef enum logic [2:0] {
    JOB_UNLINK,
    JOB_EXPIRY,
    JOB_INSERT,
    JOB_DELETE,
    JOB_REFRESH
  } job_kind_t;

  typedef enum logic [1:0] {
    PHASE_NONE,
    PHASE_AHEAD,
    PHASE_WAIT,
    PHASE_EXEC
  } job_phase_t;

  // (now - due) mod 2^16 < 2^15
  function automatic logic is_due(input logic [15:0] now, input logic [15:0] due);
    return (now - due) < 16'h8000;
  endfunction

  function automatic way_t way_of(input logic [127:0] row, input logic [1:0] way);
    return row[32 * way +: 32];
  endfunction

  // state
  engine_state_t             state;
  logic [7:0]                init_row;
  job_phase_t                phase;
  job_kind_t                 kind;
  node_index_t               target;
  logic [CONTEXT_W-1:0]      job_context;
  logic [1:0]                job_way;
  logic                      target_next_valid;
  node_index_t               target_next;
  node_index_t               walk_node;
  logic                      read_bank;
  logic [15:0]               job_action;
  logic [7:0]                job_generation;
  logic [12:0]               job_timeout;

  // bank port registers
  logic                      master_req;
  logic                      master_we;
  logic [7:0]                master_addr;
  logic [127:0]              master_buffer;
  logic [1:0]                node_req;
  logic [1:0]                node_we;
  logic [7:0]                node_addr;
  node_t                     node_buffer;
  logic                      bank_b_next_valid;
  node_index_t               bank_b_next;

  // lock registers
  logic                      lock_valid;
  logic [7:0]                lock_row;
  logic [21:0]               lock_tag;

  // free list: head, its generation and the node after it
  logic                      free_head_valid;
  node_index_t               free_head;
  logic [7:0]                free_head_generation;
  logic [15:0]               free_head_action;
  logic                      free_head_consumed;
  logic                      free_second_valid;
  node_index_t               free_second;
  logic                      free_second_known;

  // a borrowed node's identity, put back when its insert is refused
  logic [15:0]               borrowed_action;
  logic                      borrowed_consumed;

  // micro-job
  micro_job_t                micro;
  logic                      micro_accept;
  logic                      reply_valid;

  // one-shot unlink posts, one a context
  logic [WALK_CONTEXTS-1:0]  unlink_pending;
  logic [7:0]                unlink_row_store [WALK_CONTEXTS];
  logic [21:0]               unlink_tag_store [WALK_CONTEXTS];
  logic [WALK_CONTEXTS-1:0]  clear_pulse;

  // results
  logic                      timer_valid;
  logic                      timer_pending;
  treq_t                     timer_request;
  logic                      notice_pending;
  logic                      notice_push;
  ntf_t                      notice;
  logic                      command_done;
  logic                      expiry_done;
  logic [9:0]                live;

  // notice queue
  logic                      notice_room;
  logic                      notice_empty;

  exi_flop_queue #(
    .WIDTH ($bits(ntf_t)),
    .DEPTH (4)
  ) u_notice_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (notice_push),
    .in_ready  (notice_room),
    .in_data   (notice),
    .out_valid (ntf_valid),
    .out_ready (ntf_ready),
    .out_data  (ntf),
    .empty     (notice_empty)
  );

  // expiry proposal queue
  logic                      expiry_valid;
  expiry_t                   expiry_head;
  logic                      expiry_empty;
  logic                      expiry_room;

  exi_flop_queue #(
    .WIDTH ($bits(expiry_t)),
    .DEPTH (4)
  ) u_expiry_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (1'b0),
    .in_valid  (exp_valid),
    .in_ready  (expiry_room),
    .in_data   (exp),
    .out_valid (expiry_valid),
    .out_ready (expiry_done),
    .out_data  (expiry_head),
    .empty     (expiry_empty)
  );

  assign exp_ready = expiry_room && init_done;

  // bank ports straight from registers
  way_t  owner_way;
  node_t node_read;
  node_t node_write_b;

  assign eng_master_req = master_req;
  assign eng_master_we = master_we;
  assign eng_master_addr = master_addr;
  assign eng_master_wdata = master_buffer;
  assign eng_node_req = node_req;
  assign eng_node_we = node_we;
  assign eng_node_addr[0] = node_addr;
  assign eng_node_addr[1] = node_addr;
  assign eng_node_wdata[0] = node_buffer;
  assign eng_node_wdata[1] = node_write_b;
  assign node_read = node_rdata[read_bank];
  assign owner_way = way_of(master_buffer, job_way);

  always_comb begin
    node_write_b = node_buffer;
    node_write_b.chain_next_valid = bank_b_next_valid;
    node_write_b.chain_next = bank_b_next;
  end

  assign eng_lock_valid = lock_valid;
  assign eng_lock_row = lock_row;
  assign eng_lock_tag = lock_tag;
  assign eng_lock_release = state == ENG_END && phase == PHASE_EXEC;

  assign treq_valid = timer_valid;
  assign treq = timer_request;
  assign mj_ready = micro_accept;
  assign micro_accept = state == ENG_IDLE && !(phase == PHASE_WAIT && eng_lock_grant);
  assign mj_reply_valid = reply_valid;
  // the reply is the node as read; a write's reply carries no meaning
  assign mj_reply.state = node_buffer.state;
  assign mj_reply.next_valid = node_buffer.timer_next_valid;
  assign mj_reply.next = node_buffer.timer_next;
  assign mj_reply.prev_valid = node_buffer.timer_prev_valid;
  assign mj_reply.prev = node_buffer.timer_prev;
  assign mj_reply.expiry = node_buffer.expiry;
  assign cmd_ready = command_done;
  assign claim_clear = clear_pulse;
  assign live_count = live;

  // selection: one-shot unlinks, then expiries, then commands
  logic                      unlink_any;
  logic [CONTEXT_W-1:0]      unlink_pick;
  logic                      notice_free;
  logic                      timer_free;
  logic                      command_insert;
  logic                      select_unlink;
  logic                      select_expiry;
  logic                      select_command;
  logic                      can_select;

  always_comb begin
    unlink_any = 1'b0;
    unlink_pick = '0;
    for (int index = WALK_CONTEXTS - 1; index >= 0; index--) begin
      if (unlink_pending[index]) begin
        unlink_any = 1'b1;
        unlink_pick = CONTEXT_W'(index);
      end
    end
  end

  assign notice_free = notice_room && !notice_push;
  assign timer_free = treq_ready && !timer_valid;
  assign command_insert = cmd_job.opcode == OP_INSERT;
  assign can_select = state == ENG_IDLE && phase == PHASE_NONE;
  assign select_unlink = unlink_any && timer_free;
  assign select_expiry = !unlink_any && expiry_valid && notice_free && timer_free;
  assign select_command = !unlink_any && !expiry_valid && cmd_valid && notice_free && timer_free
                          && (!command_insert || !free_head_valid || free_second_known);

  // checks after the grant
  logic                      target_live;
  logic                      identity_match;
  logic                      way_match;
  logic                      target_claimed;
  logic                      target_due;
  logic                      target_is_head;
  logic [15:0]               new_expiry;

  assign target_live = node_buffer.state == NODE_LIVE;
  assign identity_match = node_buffer.generation == job_generation && node_buffer.action == job_action;
  assign way_match = node_buffer.owner_row == lock_row && owner_way.valid && owner_way.tag == lock_tag;
  assign target_due = is_due(wheel_time, node_buffer.expiry);
  assign target_is_head = owner_way.head == target;
  assign new_expiry = wheel_time + {3'd0, job_timeout};

  always_comb begin
    target_claimed = 1'b0;
    for (int index = 0; index < WALK_CONTEXTS; index++) begin
      if (claim_valid[index] && claim_node[index] == target) begin
        target_claimed = 1'b1;
      end
    end
  end

  // insert: way with the tag, else the first empty way
  logic                      hit_found;
  logic [1:0]                hit_way;
  logic                      empty_found;
  logic [1:0]                empty_way;
  logic [1:0]                insert_way;
  node_index_t               insert_head;

  always_comb begin
    hit_found = 1'b0;
    hit_way = '0;
    empty_found = 1'b0;
    empty_way = '0;
    for (int index = WAYS - 1; index >= 0; index--) begin
      if (way_of(master_buffer, 2'(index)).valid && way_of(master_buffer, 2'(index)).tag == lock_tag) begin
        hit_found = 1'b1;
        hit_way = 2'(index);
      end
      if (!way_of(master_buffer, 2'(index)).valid) begin
        empty_found = 1'b1;
        empty_way = 2'(index);
      end
    end
    insert_way = hit_found ? hit_way : empty_way;
    insert_head = way_of(master_buffer, insert_way).head;
  end

  // one-shot unlink posts
  always_ff @(posedge clk) begin
    if (unlink_valid) begin
      unlink_row_store[unlink_ctx] <= unlink_row;
      unlink_tag_store[unlink_ctx] <= unlink_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unlink_pending <= '0;
    end else begin
      if (state == ENG_FINISH && kind == JOB_UNLINK) begin
        unlink_pending[job_context] <= 1'b0;
      end
      if (unlink_valid) begin
        unlink_pending[unlink_ctx] <= 1'b1;
      end
    end
  end

  // engine sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ENG_RESET;
      init_row <= '0;
      init_done <= 1'b0;
      phase <= PHASE_NONE;
      kind <= JOB_INSERT;
      target <= '0;
      job_context <= '0;
      job_way <= '0;
      target_next_valid <= 1'b0;
      target_next <= '0;
      walk_node <= '0;
      read_bank <= 1'b0;
      job_action <= '0;
      job_generation <= '0;
      job_timeout <= '0;
      master_req <= 1'b0;
      master_we <= 1'b0;
      master_addr <= '0;
      master_buffer <= '0;
      node_req <= '0;
      node_we <= '0;
      node_addr <= '0;
      node_buffer <= '0;
      bank_b_next_valid <= 1'b0;
      bank_b_next <= '0;
      lock_valid <= 1'b0;
      lock_row <= '0;
      lock_tag <= '0;
      free_head_valid <= 1'b0;
      free_head <= '0;
      free_head_generation <= '0;
      free_head_action <= '0;
      free_head_consumed <= 1'b0;
      borrowed_action <= '0;
      borrowed_consumed <= 1'b0;
      free_second_valid <= 1'b0;
      free_second <= '0;
      free_second_known <= 1'b0;
      micro <= '0;
      reply_valid <= 1'b0;
      clear_pulse <= '0;
      timer_valid <= 1'b0;
      timer_pending <= 1'b0;
      timer_request <= '0;
      notice_pending <= 1'b0;
      notice_push <= 1'b0;
      notice <= '0;
      command_done <= 1'b0;
      expiry_done <= 1'b0;
      live <= '0;
    end else begin
      master_req <= 1'b0;
      master_we <= 1'b0;
      node_req <= '0;
      node_we <= '0;
      reply_valid <= 1'b0;
      clear_pulse <= '0;
      notice_push <= 1'b0;
      command_done <= 1'b0;
      expiry_done <= 1'b0;

      if (timer_valid && treq_ready) begin
        timer_valid <= 1'b0;
      end

      case (state)
        ENG_RESET: begin
          if (init_start) begin
            init_row <= '0;
            master_req <= 1'b1;
            master_we <= 1'b1;
            master_addr <= '0;
            master_buffer <= '0;
            node_req <= 2'b11;
            node_we <= 2'b11;
            node_addr <= '0;
            node_buffer <= '0;
            node_buffer.chain_next_valid <= 1'b1;
            node_buffer.chain_next <= '{bank: 1'b1, row: 8'd0};
            bank_b_next_valid <= 1'b1;
            bank_b_next <= '{bank: 1'b0, row: 8'd1};
            state <= ENG_INIT;
          end
        end

        // rows empty, nodes free and threaded A0, B0, A1, B1, ...
        ENG_INIT: begin
          if (init_row == 8'hff) begin
            state <= ENG_IDLE;
            init_done <= 1'b1;
            free_head_valid <= 1'b1;
            free_head <= '{bank: 1'b0, row: 8'd0};
            free_head_generation <= '0;
            free_head_action <= '0;
            free_head_consumed <= 1'b0;
            free_second_valid <= 1'b1;
            free_second <= '{bank: 1'b1, row: 8'd0};
            free_second_known <= 1'b1;
          end else begin
            init_row <= init_row + 8'd1;
            master_req <= 1'b1;
            master_we <= 1'b1;
            master_addr <= init_row + 8'd1;
            node_req <= 2'b11;
            node_we <= 2'b11;
            node_addr <= init_row + 8'd1;
            node_buffer.chain_next <= '{bank: 1'b1, row: init_row + 8'd1};
            bank_b_next_valid <= init_row != 8'hfe;
            bank_b_next <= '{bank: 1'b0, row: init_row + 8'd2};
          end
        end

        ENG_IDLE: begin
          if (phase == PHASE_WAIT && eng_lock_grant) begin
            phase <= PHASE_EXEC;
            node_req[target.bank] <= 1'b1;
            node_addr <= target.row;
            read_bank <= target.bank;
            master_req <= 1'b1;
            master_addr <= lock_row;
            state <= ENG_JOB_READ;
          end else if (mj_valid) begin
            micro <= mj;
            node_req[mj.node.bank] <= 1'b1;
            node_addr <= mj.node.row;
            read_bank <= mj.node.bank;
            state <= ENG_MICRO_READ;
          end else if (phase == PHASE_AHEAD) begin
            node_req[target.bank] <= 1'b1;
            node_addr <= target.row;
            read_bank <= target.bank;
            state <= ENG_AHEAD_READ;
          end else if (free_head_valid && !free_second_known) begin
            node_req[free_head.bank] <= 1'b1;
            node_addr <= free_head.row;
            read_bank <= free_head.bank;
            state <= ENG_REFILL_READ;
          end else if (can_select && select_unlink) begin
            kind <= JOB_UNLINK;
            job_context <= unlink_pick;
            target <= claim_node[unlink_pick];
            lock_valid <= 1'b1;
            lock_row <= unlink_row_store[unlink_pick];
            lock_tag <= unlink_tag_store[unlink_pick];
            phase <= PHASE_WAIT;
          end else if (can_select && select_expiry) begin
            kind <= JOB_EXPIRY;
            target <= expiry_head.node;
            phase <= PHASE_AHEAD;
          end else if (can_select && select_command) begin
            target <= cmd_job.node;
            job_action <= cmd_job.action;
            job_generation <= cmd_job.generation;
            job_timeout <= cmd_job.timeout;
            command_done <= 1'b1;
            case (cmd_job.opcode)
              OP_INSERT: begin
                kind <= JOB_INSERT;
                if (free_head_valid) begin
                  target <= free_head;
                  borrowed_action <= free_head_action;
                  borrowed_consumed <= free_head_consumed;
                  free_head_valid <= free_second_valid;
                  free_head <= free_second;
                  free_second_known <= !free_second_valid;
                  lock_valid <= 1'b1;
                  lock_row <= cmd_job.row;
                  lock_tag <= cmd_job.tag;
                  phase <= PHASE_WAIT;
                  node_buffer <= '0;
                  node_buffer.remote_addr <= cmd_job.remote_addr;
                  node_buffer.prefix_len <= cmd_job.prefix_len;
                  node_buffer.remote_port <= cmd_job.remote_port;
                  node_buffer.port_mask <= cmd_job.port_mask;
                  node_buffer.action <= cmd_job.action;
                  node_buffer.one_shot <= cmd_job.one_shot;
                  node_buffer.generation <= free_head_generation;
                  bank_b_next_valid <= 1'b0;
                  bank_b_next <= '0;
                  node_req[free_head.bank] <= 1'b1;
                  node_we[free_head.bank] <= 1'b1;
                  node_addr <= free_head.row;
                  state <= ENG_PARK;
                end else begin
                  notice_pending <= 1'b1;
                  notice <= '{kind: NTF_INSERT, status: ST_LANE_FULL, handle: '0, action: cmd_job.action, info: wheel_time};
                  state <= ENG_END;
                end
              end
              OP_DELETE: begin
                kind <= JOB_DELETE;
                phase <= PHASE_AHEAD;
              end
              OP_REFRESH: begin
                kind <= JOB_REFRESH;
                phase <= PHASE_AHEAD;
              end
              default: begin
                kind <= JOB_DELETE;
                notice_pending <= 1'b1;
                notice <= '{kind: cmd_job.opcode, status: ST_INVALID, handle: '0, action: cmd_job.action, info: wheel_time};
                state <= ENG_END;
              end
            endcase
          end
        end

        // the insert payload waits in its free node until the grant
        ENG_PARK: begin
          state <= ENG_IDLE;
        end

        // micro-jobs: read, change the timer fields, write back
        ENG_MICRO_READ: begin
          state <= ENG_MICRO_CAPTURE;
        end

        ENG_MICRO_CAPTURE: begin
          node_buffer <= node_read;
          bank_b_next_valid <= node_read.chain_next_valid;
          bank_b_next <= node_read.chain_next;
          state <= ENG_MICRO_MODIFY;
        end

        ENG_MICRO_MODIFY: begin
          reply_valid <= 1'b1;
          if (micro.op == MJ_READ) begin
            state <= ENG_IDLE;
          end else begin
            node_req[micro.node.bank] <= 1'b1;
            node_we[micro.node.bank] <= 1'b1;
            node_addr <= micro.node.row;
            state <= ENG_MICRO_WRITE;
          end
          if (micro.op == MJ_WRITE_NEXT || micro.op == MJ_WRITE_BOTH) begin
            node_buffer.timer_next_valid <= micro.next_valid;
            node_buffer.timer_next <= micro.next;
          end
          if (micro.op == MJ_WRITE_PREV || micro.op == MJ_WRITE_BOTH) begin
            node_buffer.timer_prev_valid <= micro.prev_valid;
            node_buffer.timer_prev <= micro.prev;
          end
          if (micro.op == MJ_FREE) begin
            node_buffer.state <= NODE_FREE;
            node_buffer.chain_next_valid <= free_head_valid;
            node_buffer.chain_next <= free_head;
            bank_b_next_valid <= free_head_valid;
            bank_b_next <= free_head;
            free_head_valid <= 1'b1;
            free_head <= micro.node;
            free_head_generation <= node_buffer.generation;
            free_head_action <= node_buffer.action;
            free_head_consumed <= node_buffer.spare;
            free_second_valid <= free_head_valid;
            free_second <= free_head;
            free_second_known <= 1'b1;
          end
        end

        ENG_MICRO_WRITE: begin
          state <= ENG_IDLE;
        end

        // free list: learn the node after the head
        ENG_REFILL_READ: begin
          state <= ENG_REFILL_CAPTURE;
        end

        ENG_REFILL_CAPTURE: begin
          free_head_generation <= node_read.generation;
          free_head_action <= node_read.action;
          free_head_consumed <= node_read.spare;
          free_second_valid <= node_read.chain_next_valid;
          free_second <= node_read.chain_next;
          free_second_known <= 1'b1;
          state <= ENG_IDLE;
        end

        // read ahead: the target's owner row and way, then the tag to lock
        ENG_AHEAD_READ: begin
          state <= ENG_AHEAD_CAPTURE;
        end

        ENG_AHEAD_CAPTURE: begin
          node_buffer <= node_read;
          bank_b_next_valid <= node_read.chain_next_valid;
          bank_b_next <= node_read.chain_next;
          state <= ENG_AHEAD_DECIDE;
        end

        ENG_AHEAD_DECIDE: begin
          if (target_live) begin
            master_req <= 1'b1;
            master_addr <= node_buffer.owner_row;
            lock_row <= node_buffer.owner_row;
            job_way <= node_buffer.owner_way;
            state <= ENG_AHEAD_MASTER;
          end else begin
            phase <= PHASE_NONE;
            state <= ENG_END;
            if (kind != JOB_EXPIRY) begin
              notice_pending <= 1'b1;
              notice.kind <= kind == JOB_DELETE ? NTF_DELETE : NTF_REFRESH;
              notice.status <= identity_match && node_buffer.spare ? ST_CONSUMED : ST_STALE;
              notice.handle <= {LANE_ID, target};
              notice.action <= job_action;
              notice.info <= wheel_time;
            end
          end
        end

        ENG_AHEAD_MASTER: begin
          state <= ENG_AHEAD_TAG;
        end

        ENG_AHEAD_TAG: begin
          lock_valid <= 1'b1;
          lock_tag <= way_of(master_rdata, job_way).tag;
          phase <= PHASE_WAIT;
          state <= ENG_IDLE;
        end

        // granted: read the target node and the row again
        ENG_JOB_READ: begin
          state <= ENG_JOB_CAPTURE;
        end

        ENG_JOB_CAPTURE: begin
          node_buffer <= node_read;
          bank_b_next_valid <= node_read.chain_next_valid;
          bank_b_next <= node_read.chain_next;
          master_buffer <= master_rdata;
          if (kind != JOB_INSERT) begin
            job_way <= node_read.owner_way;
          end
          state <= ENG_JOB_CHECK;
        end

        ENG_JOB_CHECK: begin
          notice.handle <= {LANE_ID, target};
          notice.action <= job_action;
          notice.info <= wheel_time;
          notice.status <= ST_OK;
          case (kind)
            JOB_INSERT: begin
              notice.kind <= NTF_INSERT;
              notice_pending <= 1'b1;
              if (hit_found || empty_found) begin
                node_buffer.state <= NODE_LIVE;
                node_buffer.chain_next_valid <= hit_found;
                node_buffer.chain_next <= insert_head;
                bank_b_next_valid <= hit_found;
                bank_b_next <= insert_head;
                node_buffer.expiry <= new_expiry;
                node_buffer.owner_row <= lock_row;
                node_buffer.owner_way <= insert_way;
                node_buffer.generation <= node_buffer.generation + 8'd1;
                node_buffer.spare <= 1'b0;
                // each way with constant bounds: a part-select at a computed base
                // was simulated wrongly once the mutation check had rewritten it
                for (int way = 0; way < WAYS; way++) begin
                  if (insert_way == 2'(way)) begin
                    master_buffer[32 * way +: 32] <= {1'b1, lock_tag, target};
                  end
                end
                master_req <= 1'b1;
                master_we <= 1'b1;
                master_addr <= lock_row;
                notice.info <= {8'd0, node_buffer.generation + 8'd1};
                timer_pending <= 1'b1;
                timer_request <= '{kind: TREQ_LINK, node: target, expiry: new_expiry};
                live <= live + 10'd1;
              end else begin
                node_buffer.state <= NODE_FREE;
                node_buffer.action <= borrowed_action;
                node_buffer.spare <= borrowed_consumed;
                node_buffer.chain_next_valid <= free_head_valid;
                node_buffer.chain_next <= free_head;
                bank_b_next_valid <= free_head_valid;
                bank_b_next <= free_head;
                free_head_valid <= 1'b1;
                free_head <= target;
                free_head_generation <= node_buffer.generation;
                free_head_action <= borrowed_action;
                free_head_consumed <= borrowed_consumed;
                free_second_valid <= free_head_valid;
                free_second <= free_head;
                free_second_known <= 1'b1;
                notice.status <= ST_ROW_FULL;
                notice.handle <= '0;
              end
              node_req[target.bank] <= 1'b1;
              node_we[target.bank] <= 1'b1;
              node_addr <= target.row;
              state <= ENG_END;
            end

            JOB_DELETE, JOB_REFRESH: begin
              notice.kind <= kind == JOB_DELETE ? NTF_DELETE : NTF_REFRESH;
              notice_pending <= 1'b1;
              if (!(target_live && identity_match && way_match)) begin
                notice.status <= !target_live && identity_match && node_buffer.spare ? ST_CONSUMED : ST_STALE;
                state <= ENG_END;
              end else if (target_claimed) begin
                notice.status <= ST_CONSUMED;
                state <= ENG_END;
              end else if (kind == JOB_REFRESH) begin
                node_buffer.expiry <= new_expiry;
                node_req[target.bank] <= 1'b1;
                node_we[target.bank] <= 1'b1;
                node_addr <= target.row;
                timer_pending <= 1'b1;
                timer_request <= '{kind: TREQ_MOVE, node: target, expiry: new_expiry};
                state <= ENG_END;
              end else begin
                state <= ENG_WALK_START;
              end
            end

            JOB_EXPIRY: begin
              notice.kind <= NTF_EXPIRED;
              notice.action <= node_buffer.action;
              if (target_live && way_match && target_due && !target_claimed) begin
                notice_pending <= 1'b1;
                state <= ENG_WALK_START;
              end else begin
                state <= ENG_END;
              end
            end

            default: begin
              if (target_live) begin
                state <= ENG_WALK_START;
              end else begin
                state <= ENG_END;
              end
            end
          endcase
        end

        // unlink: the target dead, then its predecessor or the way
        ENG_WALK_START: begin
          node_buffer.state <= NODE_DEAD;
          node_buffer.spare <= kind == JOB_UNLINK;
          node_req[target.bank] <= 1'b1;
          node_we[target.bank] <= 1'b1;
          node_addr <= target.row;
          target_next_valid <= node_buffer.chain_next_valid;
          target_next <= node_buffer.chain_next;
          walk_node <= owner_way.head;
          timer_pending <= 1'b1;
          timer_request <= '{kind: TREQ_UNLINK, node: target, expiry: node_buffer.expiry};
          live <= live - 10'd1;
          if (target_is_head) begin
            for (int way = 0; way < WAYS; way++) begin
              if (job_way == 2'(way)) begin
                master_buffer[32 * way +: 9] <= node_buffer.chain_next;
                master_buffer[32 * way + 31] <= node_buffer.chain_next_valid;
              end
            end
            master_req <= 1'b1;
            master_we <= 1'b1;
            master_addr <= lock_row;
            state <= ENG_END;
          end else begin
            state <= ENG_WALK_ISSUE;
          end
        end

        ENG_WALK_ISSUE: begin
          node_req[walk_node.bank] <= 1'b1;
          node_addr <= walk_node.row;
          read_bank <= walk_node.bank;
          state <= ENG_WALK_WAIT;
        end

        ENG_WALK_WAIT: begin
          state <= ENG_WALK_CAPTURE;
        end

        ENG_WALK_CAPTURE: begin
          node_buffer <= node_read;
          bank_b_next_valid <= node_read.chain_next_valid;
          bank_b_next <= node_read.chain_next;
          state <= ENG_WALK_CHECK;
        end

        ENG_WALK_CHECK: begin
          if (!node_buffer.chain_next_valid) begin
            state <= ENG_END;
          end else if (node_buffer.chain_next == target) begin
            node_buffer.chain_next_valid <= target_next_valid;
            node_buffer.chain_next <= target_next;
            bank_b_next_valid <= target_next_valid;
            bank_b_next <= target_next;
            node_req[walk_node.bank] <= 1'b1;
            node_we[walk_node.bank] <= 1'b1;
            node_addr <= walk_node.row;
            state <= ENG_END;
          end else begin
            walk_node <= node_buffer.chain_next;
            node_req[node_buffer.chain_next.bank] <= 1'b1;
            node_addr <= node_buffer.chain_next.row;
            read_bank <= node_buffer.chain_next.bank;
            state <= ENG_WALK_WAIT;
          end
        end

        // last cycle of a job: its last write is presented and its lock released
        ENG_END: begin
          notice_push <= notice_pending;
          notice_pending <= 1'b0;
          timer_valid <= timer_pending;
          timer_pending <= 1'b0;
          expiry_done <= kind == JOB_EXPIRY;
          if (kind == JOB_UNLINK) begin
            clear_pulse[job_context] <= 1'b1;
          end
          lock_valid <= 1'b0;
          phase <= PHASE_NONE;
          state <= ENG_FINISH;
        end

        // the results are posted, the sources answered
        ENG_FINISH: begin
          state <= ENG_IDLE;
        end

        default: begin
          state <= ENG_IDLE;
        end
      endcase
    end
  end

  // a grant always follows its request in functional mode, and the proposal's tick is not needed
  logic engine_unused;

  assign engine_unused = ^{eng_master_grant, eng_node_grant, expiry_head.expiry, unlink_node};

  assign idle = init_done && state == ENG_IDLE && phase == PHASE_NONE && !unlink_any && expiry_empty
                && notice_empty && !notice_push && !timer_valid;

endmodule
