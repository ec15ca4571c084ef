// events and state changes of one lane's walker and engine
module exi_consume_lane_probe #(
  parameter int LANE = 0
) (
  input logic             clk,
  input longint           cycle,
  input int               file,

  // walker
  input logic [3:0]       claim_set,
  input logic [3:0]       decide_a,
  input logic [1:0][7:0]  data_row,
  input logic [1:0]       data_valid,
  input logic [1:0][3:0]  data_context,
  input logic             unlink_valid,
  input logic [1:0]       unlink_context,
  input logic [3:0]       lock_hold,

  // engine
  input logic [4:0]       state,
  input logic [1:0]       phase,
  input logic [2:0]       kind,
  input logic [1:0]       job_context,
  input logic [8:0]       target,
  input logic             target_is_head,
  input logic [7:0]       lock_row,
  input logic [21:0]      lock_tag,
  input logic             insert_linked,
  input logic             micro_job_valid,
  input logic             micro_job_ready,
  input logic [2:0]       micro_op,
  input logic [8:0]       micro_node,
  input logic             timer_free,
  input logic             timer_ready,
  input logic             timer_valid,
  input logic [1:0]       timer_kind,
  input logic [8:0]       timer_node,
  input logic             refill,
  input logic             grant,
  input logic             can_select,
  input logic             select_unlink,
  input logic             select_expiry,
  input logic             select_command,
  input logic [1:0]       unlink_pick,
  input logic [1:0]       command_opcode,

  // the engine's own codes
  input logic [4:0]       state_reset,
  input logic [4:0]       state_idle,
  input logic [4:0]       state_micro_modify,
  input logic [4:0]       state_job_check,
  input logic [4:0]       state_walk_start,
  input logic [4:0]       state_end,
  input logic [1:0]       phase_ahead,
  input logic [1:0]       phase_wait,
  input logic [2:0]       kind_unlink,
  input logic [2:0]       kind_insert
);

  import exi_pkg::*;

  logic [511:0] watched;
  logic [31:0]  snapshot_previous;
  logic [31:0]  snapshot;
  logic         select_reached;
  logic         leaving;

  initial begin
    watched = '0;
    snapshot_previous = '1;
    leaving = 1'b0;
  end

  // the engine reaches its select branch only when the grant, a micro-job, a read-ahead and a refill all stay out
  assign select_reached = state == state_idle && !(phase == phase_wait && grant) && !micro_job_valid
                          && phase != phase_ahead && !refill;

  assign snapshot = {5'd0, lock_hold, grant, refill, timer_ready, timer_free, micro_job_valid, job_context, kind,
                     phase, state};

  always @(posedge clk) begin
    if (file != 0) begin
      if (snapshot != snapshot_previous)
        $fdisplay(file, "S %0d %0d state=%0d phase=%0d kind=%0d context=%0d micro=%0d timer_free=%0d timer_ready=%0d refill=%0d grant=%0d hold=%0h",
                  cycle, LANE, state, phase, kind, job_context, micro_job_valid, timer_free, timer_ready, refill,
                  grant, lock_hold);
      snapshot_previous = snapshot;

      // claims and later compares of the claimed nodes
      for (int index = 0; index < 4; index++)
        if (claim_set[index]) begin
          logic [8:0] node;
          node = decide_a[index] ? {1'b0, data_row[0]} : {1'b1, data_row[1]};
          $fdisplay(file, "CLAIM %0d %0d %0d %0d", cycle, LANE, index, node);
          watched[node] = 1'b1;
        end
      for (int bank = 0; bank < 2; bank++)
        if (data_valid[bank] && watched[{1'(bank), data_row[bank]}])
          $fdisplay(file, "CMP %0d %0d %0d %0h", cycle, LANE, {1'(bank), data_row[bank]}, data_context[bank]);
      if (unlink_valid)
        $fdisplay(file, "POST %0d %0d %0d", cycle, LANE, unlink_context);

      // job selection and steps
      if (select_reached && can_select) begin
        if (select_unlink)
          $fdisplay(file, "SEL %0d %0d U %0d", cycle, LANE, unlink_pick);
        else if (select_expiry)
          $fdisplay(file, "SEL %0d %0d X 0", cycle, LANE);
        else if (select_command)
          $fdisplay(file, "SEL %0d %0d C %0d", cycle, LANE, command_opcode);
      end
      if (state == state_job_check && kind == kind_insert && insert_linked)
        $fdisplay(file, "LINK %0d %0d %0d %0h", cycle, LANE, lock_row, lock_tag);
      if (state == state_walk_start) begin
        $fdisplay(file, "WS %0d %0d %0d %0d %0d %0d", cycle, LANE, kind, job_context, target, target_is_head);
        leaving = 1'b1;
      end
      if (state == state_end) begin
        if (kind == kind_unlink)
          $fdisplay(file, "UEND %0d %0d %0d %0d", cycle, LANE, job_context, target);
        if (leaving)
          $fdisplay(file, "DROP %0d %0d %0d %0h", cycle, LANE, lock_row, lock_tag);
        leaving = 1'b0;
      end
      if (state == state_reset)
        leaving = 1'b0;

      // micro-jobs and wheel edits
      if (micro_job_valid && micro_job_ready)
        $fdisplay(file, "MJ %0d %0d", cycle, LANE);
      if (state == state_micro_modify && micro_op == MJ_FREE) begin
        $fdisplay(file, "FREE %0d %0d %0d", cycle, LANE, micro_node);
        watched[micro_node] = 1'b0;
      end
      if (timer_valid && timer_ready)
        $fdisplay(file, "PUSH %0d %0d %0d %0d", cycle, LANE, timer_kind, timer_node);
    end
  end

endmodule

// the timer's sequencer
module exi_consume_timer_probe (
  input logic        clk,
  input longint      cycle,
  input int          file,
  input logic [4:0]  state,
  input logic [3:0]  job_valid,
  input logic        edit_start,
  input logic [1:0]  edit_lane,
  input logic [1:0]  edit_kind,
  input logic [8:0]  edit_node,
  input logic        sweep_start
);

  logic [15:0] snapshot_previous;
  logic [15:0] snapshot;

  initial snapshot_previous = '1;

  assign snapshot = {7'd0, job_valid, state};

  always @(posedge clk) begin
    if (file != 0) begin
      if (snapshot != snapshot_previous)
        $fdisplay(file, "T %0d state=%0d jobs=%0h", cycle, state, job_valid);
      snapshot_previous = snapshot;
      if (edit_start)
        $fdisplay(file, "POP %0d %0d %0d %0d", cycle, edit_lane, edit_kind, edit_node);
      if (sweep_start)
        $fdisplay(file, "TICK %0d", cycle);
    end
  end

endmodule
