module exi_timer
  import exi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [19:0]              tick_period,
  input  logic                     timer_enable,
  input  logic                     init_start,
  output logic                     init_done,
  output logic                     idle,
  output logic [15:0]              wheel_time,

  input  logic [LANES-1:0]         treq_valid,
  input  treq_t [LANES-1:0]        treq,
  output logic [LANES-1:0]         treq_ready,

  output logic [LANES-1:0]         mj_valid,
  output micro_job_t [LANES-1:0]   mj,
  input  logic [LANES-1:0]         mj_ready,
  input  logic [LANES-1:0]         mj_reply_valid,
  input  micro_reply_t [LANES-1:0] mj_reply,

  output logic [LANES-1:0]         exp_valid,
  output expiry_t [LANES-1:0]      exp,
  input  logic [LANES-1:0]         exp_ready,

  input  bist_bus_t                bist_bus,
  output logic                     bist_fail
);

  typedef enum logic [4:0] {
    SEQ_RESET,
    SEQ_INIT,
    SEQ_IDLE,
    SEQ_EDIT,
    SEQ_LINK_READ,
    SEQ_LINK_HEAD,
    SEQ_LINK_NODE,
    SEQ_LINK_OLD,
    SEQ_UNLINK_READ,
    SEQ_UNLINK_FIX,
    SEQ_UNLINK_PREV,
    SEQ_UNLINK_SUCC,
    SEQ_UNLINK_NEXT,
    SEQ_UNLINK_END,
    SEQ_UNLINK_FREE,
    SEQ_SWEEP_READ,
    SEQ_SWEEP_HEAD,
    SEQ_STEP_READ,
    SEQ_STEP_CHECK
  } seq_state_t;

  // (now - due) mod 2^16 < 2^15
  function automatic logic is_due(input logic [15:0] now, input logic [15:0] due);
    return (now - due) < 16'h8000;
  endfunction

  function automatic logic [LANES-1:0] lane_select(input logic [1:0] lane);
    logic [LANES-1:0] select;
    select = '0;
    select[lane] = 1'b1;
    return select;
  endfunction

  // wheel port registers
  logic        wheel_ce;
  logic        wheel_we;
  logic [7:0]  wheel_addr;
  logic [31:0] wheel_wdata;
  logic [31:0] wheel_rdata;

  exi_sram_timer u_wheel (
    .clk       (clk),
    .rst_n     (rst_n),
    .ce        (wheel_ce),
    .we        (wheel_we),
    .addr      (wheel_addr),
    .wdata     (wheel_wdata),
    .rdata     (wheel_rdata),
    .bist_bus  (bist_bus),
    .bist_fail (bist_fail)
  );

  logic        wheel_head_valid;
  handle_t     wheel_head;

  logic        wheel_unused;

  assign wheel_head_valid = wheel_rdata[11];
  assign wheel_head = wheel_rdata[10:0];
  assign wheel_unused = ^wheel_rdata[31:12];

  // request queues, one a lane
  logic [LANES-1:0] queue_valid;
  logic [LANES-1:0] queue_pop;
  logic [LANES-1:0] queue_empty;
  treq_t            queue_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    logic queue_in_ready;

    exi_flop_queue #(
      .WIDTH ($bits(treq_t)),
      .DEPTH (4)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .clear     (1'b0),
      .in_valid  (treq_valid[lane]),
      .in_ready  (queue_in_ready),
      .in_data   (treq[lane]),
      .out_valid (queue_valid[lane]),
      .out_ready (queue_pop[lane]),
      .out_data  (queue_data[lane]),
      .empty     (queue_empty[lane])
    );

    assign treq_ready[lane] = queue_in_ready && init_done;
  end

  // round robin over the lanes
  logic [1:0] round_robin;
  logic       edit_found;
  logic [1:0] edit_lane;

  always_comb begin
    edit_found = 1'b0;
    edit_lane = round_robin;
    for (int step = 0; step < LANES; step++) begin
      if (!edit_found && queue_valid[round_robin + 2'(step)]) begin
        edit_found = 1'b1;
        edit_lane = round_robin + 2'(step);
      end
    end
  end

  // tick counter
  logic [19:0] period_last;
  logic [19:0] cycle_count;
  logic [15:0] ticks_pending;
  logic        tick;
  logic        sweep_start;

  assign tick = timer_enable && init_done && cycle_count >= period_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_last <= TICK_PERIOD_RESET - 20'd1;
      cycle_count <= '0;
    end else begin
      if (tick_period < TICK_PERIOD_MIN) begin
        period_last <= TICK_PERIOD_MIN - 20'd1;
      end else begin
        period_last <= tick_period - 20'd1;
      end
      if (!timer_enable || !init_done || tick) begin
        cycle_count <= '0;
      end else begin
        cycle_count <= cycle_count + 20'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ticks_pending <= '0;
    end else if (tick && !sweep_start) begin
      if (ticks_pending != 16'hffff) begin
        ticks_pending <= ticks_pending + 16'd1;
      end
    end else if (sweep_start && !tick) begin
      ticks_pending <= ticks_pending - 16'd1;
    end
  end

  // sequencer
  seq_state_t       state;
  logic [7:0]       init_addr;
  logic [1:0]       edit_kind;
  handle_t          edit_handle;
  logic [15:0]      edit_expiry;
  logic             edit_late;
  logic             old_valid;
  handle_t          old_head;
  micro_reply_t     reply;
  logic             cursor_valid;
  handle_t          cursor;
  logic             late_valid;
  handle_t          late_head;
  logic             late_walk;
  logic [LANES-1:0] job_valid;
  logic [LANES-1:0] job_lane;
  micro_job_t       job;
  logic             reply_seen;
  micro_reply_t     reply_data;
  logic [LANES-1:0] proposal_valid;
  expiry_t          proposal;
  logic             proposal_busy;
  logic             step_due;
  logic             sweep_turn;
  logic             sweep_ready;
  logic             tick_waiting;
  logic             edit_start;

  assign reply_seen = |(mj_reply_valid & job_lane);
  assign proposal_busy = |proposal_valid;
  assign step_due = reply.state == NODE_LIVE && is_due(wheel_time, reply.expiry);
  // edits and sweep steps take turns while both wait, so neither starves
  // a walk ends when its last proposal is placed, and only then may the next tick start
  assign tick_waiting = timer_enable && ticks_pending != '0;
  assign sweep_ready = !proposal_busy && (cursor_valid || late_walk || tick_waiting);
  assign edit_start = state == SEQ_IDLE && edit_found && !(sweep_turn && sweep_ready);
  assign sweep_start = state == SEQ_IDLE && !edit_start && !cursor_valid && !late_walk && !proposal_busy && tick_waiting;

  always_comb begin
    reply_data = mj_reply[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (job_lane[lane]) begin
        reply_data = mj_reply[lane];
      end
    end
  end

  always_comb begin
    queue_pop = '0;
    if (edit_start) begin
      queue_pop[edit_lane] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SEQ_RESET;
      init_addr <= '0;
      init_done <= 1'b0;
      round_robin <= '0;
      wheel_time <= '0;
      wheel_ce <= 1'b0;
      wheel_we <= 1'b0;
      wheel_addr <= '0;
      wheel_wdata <= '0;
      edit_kind <= '0;
      edit_handle <= '0;
      edit_expiry <= '0;
      edit_late <= 1'b0;
      old_valid <= 1'b0;
      old_head <= '0;
      reply <= '0;
      cursor_valid <= 1'b0;
      cursor <= '0;
      late_valid <= 1'b0;
      late_head <= '0;
      late_walk <= 1'b0;
      job_valid <= '0;
      job_lane <= '0;
      job <= '0;
      proposal_valid <= '0;
      proposal <= '0;
      sweep_turn <= 1'b0;
    end else begin
      wheel_ce <= 1'b0;
      wheel_we <= 1'b0;

      // micro-job handshake
      if (|(job_valid & mj_ready)) begin
        job_valid <= '0;
      end

      // proposal handshake
      if (|(proposal_valid & exp_ready)) begin
        proposal_valid <= '0;
      end

      case (state)
        SEQ_RESET: begin
          if (init_start) begin
            state <= SEQ_INIT;
            init_addr <= '0;
          end
        end

        // every slot empty
        SEQ_INIT: begin
          wheel_ce <= 1'b1;
          wheel_we <= 1'b1;
          wheel_addr <= init_addr;
          wheel_wdata <= '0;
          init_addr <= init_addr + 8'd1;
          if (init_addr == 8'hff) begin
            state <= SEQ_IDLE;
          end
        end

        SEQ_IDLE: begin
          init_done <= 1'b1;
          if (edit_start) begin
            sweep_turn <= 1'b1;
            round_robin <= edit_lane + 2'd1;
            edit_kind <= queue_data[edit_lane].kind;
            edit_handle <= {edit_lane, queue_data[edit_lane].node};
            edit_expiry <= queue_data[edit_lane].expiry;
            state <= SEQ_EDIT;
          end else if (cursor_valid) begin
            if (!proposal_busy) begin
              sweep_turn <= 1'b0;
              job_valid <= lane_select(cursor.lane);
              job_lane <= lane_select(cursor.lane);
              job <= '0;
              job.op <= MJ_READ;
              job.node <= {cursor.bank, cursor.row};
              state <= SEQ_STEP_READ;
            end
          end else if (proposal_busy) begin
            state <= SEQ_IDLE;
          end else if (late_walk) begin
            sweep_turn <= 1'b0;
            late_walk <= 1'b0;
            cursor_valid <= late_valid;
            cursor <= late_head;
          end else if (sweep_start) begin
            sweep_turn <= 1'b0;
            wheel_time <= wheel_time + 16'd1;
            wheel_ce <= 1'b1;
            wheel_addr <= wheel_time[7:0] + 8'd1;
            state <= SEQ_SWEEP_READ;
          end
        end

        SEQ_EDIT: begin
          if (edit_kind == TREQ_LINK) begin
            edit_late <= is_due(wheel_time, edit_expiry);
            if (is_due(wheel_time, edit_expiry)) begin
              state <= SEQ_LINK_HEAD;
            end else begin
              wheel_ce <= 1'b1;
              wheel_addr <= edit_expiry[7:0];
              state <= SEQ_LINK_READ;
            end
          end else begin
            job_valid <= lane_select(edit_handle.lane);
            job_lane <= lane_select(edit_handle.lane);
            job <= '0;
            job.op <= MJ_READ;
            job.node <= {edit_handle.bank, edit_handle.row};
            state <= SEQ_UNLINK_READ;
          end
        end

        // link: swap the slot head, then the link writes
        SEQ_LINK_READ: begin
          state <= SEQ_LINK_HEAD;
        end

        SEQ_LINK_HEAD: begin
          if (edit_late) begin
            old_valid <= late_valid;
            old_head <= late_head;
            late_valid <= 1'b1;
            late_head <= edit_handle;
            late_walk <= 1'b1;
          end else begin
            old_valid <= wheel_head_valid;
            old_head <= wheel_head;
            wheel_ce <= 1'b1;
            wheel_we <= 1'b1;
            wheel_addr <= edit_expiry[7:0];
            wheel_wdata <= {20'd0, 1'b1, edit_handle};
          end
          job_valid <= lane_select(edit_handle.lane);
          job_lane <= lane_select(edit_handle.lane);
          job.op <= MJ_WRITE_BOTH;
          job.node <= {edit_handle.bank, edit_handle.row};
          if (edit_late) begin
            job.next_valid <= late_valid;
            job.next <= late_head;
          end else begin
            job.next_valid <= wheel_head_valid;
            job.next <= wheel_head;
          end
          job.prev_valid <= 1'b0;
          job.prev <= {2'd0, edit_late, edit_expiry[7:0]};
          state <= SEQ_LINK_NODE;
        end

        SEQ_LINK_NODE: begin
          if (reply_seen) begin
            if (old_valid) begin
              job_valid <= lane_select(old_head.lane);
              job_lane <= lane_select(old_head.lane);
              job <= '0;
              job.op <= MJ_WRITE_PREV;
              job.node <= {old_head.bank, old_head.row};
              job.prev_valid <= 1'b1;
              job.prev <= edit_handle;
              state <= SEQ_LINK_OLD;
            end else begin
              state <= SEQ_IDLE;
            end
          end
        end

        SEQ_LINK_OLD: begin
          if (reply_seen) begin
            state <= SEQ_IDLE;
          end
        end

        // unlink: fix the predecessor or the slot head, then the successor
        SEQ_UNLINK_READ: begin
          if (reply_seen) begin
            reply <= reply_data;
            state <= SEQ_UNLINK_FIX;
          end
        end

        SEQ_UNLINK_FIX: begin
          if (cursor_valid && cursor == edit_handle) begin
            cursor_valid <= reply.next_valid;
            cursor <= reply.next;
          end
          if (reply.prev_valid) begin
            job_valid <= lane_select(reply.prev.lane);
            job_lane <= lane_select(reply.prev.lane);
            job <= '0;
            job.op <= MJ_WRITE_NEXT;
            job.node <= {reply.prev.bank, reply.prev.row};
            job.next_valid <= reply.next_valid;
            job.next <= reply.next;
            state <= SEQ_UNLINK_PREV;
          end else if (reply.prev.bank) begin
            late_valid <= reply.next_valid;
            late_head <= reply.next;
            state <= SEQ_UNLINK_SUCC;
          end else begin
            wheel_ce <= 1'b1;
            wheel_we <= 1'b1;
            wheel_addr <= reply.prev.row;
            wheel_wdata <= {20'd0, reply.next_valid, reply.next};
            state <= SEQ_UNLINK_SUCC;
          end
        end

        SEQ_UNLINK_PREV: begin
          if (reply_seen) begin
            state <= SEQ_UNLINK_SUCC;
          end
        end

        SEQ_UNLINK_SUCC: begin
          if (reply.next_valid) begin
            job_valid <= lane_select(reply.next.lane);
            job_lane <= lane_select(reply.next.lane);
            job <= '0;
            job.op <= MJ_WRITE_PREV;
            job.node <= {reply.next.bank, reply.next.row};
            job.prev_valid <= reply.prev_valid;
            job.prev <= reply.prev;
            state <= SEQ_UNLINK_NEXT;
          end else begin
            state <= SEQ_UNLINK_END;
          end
        end

        SEQ_UNLINK_NEXT: begin
          if (reply_seen) begin
            state <= SEQ_UNLINK_END;
          end
        end

        // a move links again, an unlink frees the node
        SEQ_UNLINK_END: begin
          if (edit_kind == TREQ_MOVE) begin
            edit_kind <= TREQ_LINK;
            state <= SEQ_EDIT;
          end else begin
            job_valid <= lane_select(edit_handle.lane);
            job_lane <= lane_select(edit_handle.lane);
            job <= '0;
            job.op <= MJ_FREE;
            job.node <= {edit_handle.bank, edit_handle.row};
            state <= SEQ_UNLINK_FREE;
          end
        end

        SEQ_UNLINK_FREE: begin
          if (reply_seen) begin
            state <= SEQ_IDLE;
          end
        end

        // sweep of the slot of the new wheel time
        SEQ_SWEEP_READ: begin
          state <= SEQ_SWEEP_HEAD;
        end

        SEQ_SWEEP_HEAD: begin
          cursor_valid <= wheel_head_valid;
          cursor <= wheel_head;
          state <= SEQ_IDLE;
        end

        SEQ_STEP_READ: begin
          if (reply_seen) begin
            reply <= reply_data;
            state <= SEQ_STEP_CHECK;
          end
        end

        SEQ_STEP_CHECK: begin
          if (step_due) begin
            proposal_valid <= lane_select(cursor.lane);
            proposal.node <= {cursor.bank, cursor.row};
            proposal.expiry <= reply.expiry;
          end
          cursor_valid <= reply.next_valid;
          cursor <= reply.next;
          state <= SEQ_IDLE;
        end

        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // outputs to the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign mj[lane] = job;
    assign exp[lane] = proposal;
  end

  assign mj_valid = job_valid;
  assign exp_valid = proposal_valid;

  assign idle = init_done && state == SEQ_IDLE && &queue_empty && !cursor_valid && !late_walk && !proposal_busy;

endmodule
