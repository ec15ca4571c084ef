  // consumption probe, on with +probe=FILE
  int probe_file = 0;

  initial begin
    string probe_name;
    if ($value$plusargs("probe=%s", probe_name)) begin
      probe_file = $fopen(probe_name, "w");
      if (probe_file == 0)
        $fatal(1, "probe: can't open %s", probe_name);
    end
  end

  // the last line tells a whole log from a cut one
  final begin
    if (probe_file != 0) begin
      $fdisplay(probe_file, "END %0d", cyc);
      $fclose(probe_file);
    end
  end

`define EXI_CONSUME_LANE_PROBE(N) \
  exi_consume_lane_probe #(.LANE(N)) u_consume_probe``N ( \
    .clk(core_clk), .cycle(cyc), .file(probe_file), \
    .claim_set(dut.u_lane``N.u_walker.claim_set), \
    .decide_a(dut.u_lane``N.u_walker.decide_a), \
    .data_row(dut.u_lane``N.u_walker.data_row_q), \
    .data_valid(dut.u_lane``N.u_walker.data_valid_q), \
    .data_context(dut.u_lane``N.u_walker.data_ctx_q), \
    .unlink_valid(dut.u_lane``N.u_walker.unlink_valid), \
    .unlink_context(dut.u_lane``N.u_walker.unlink_ctx), \
    .lock_hold(dut.u_lane``N.hold), \
    .state(dut.u_lane``N.u_engine.state), \
    .phase(dut.u_lane``N.u_engine.phase), \
    .kind(dut.u_lane``N.u_engine.kind), \
    .job_context(dut.u_lane``N.u_engine.job_context), \
    .target(dut.u_lane``N.u_engine.target), \
    .target_is_head(dut.u_lane``N.u_engine.target_is_head), \
    .lock_row(dut.u_lane``N.u_engine.lock_row), \
    .lock_tag(dut.u_lane``N.u_engine.lock_tag), \
    .insert_linked(dut.u_lane``N.u_engine.hit_found || dut.u_lane``N.u_engine.empty_found), \
    .micro_job_valid(dut.u_lane``N.u_engine.mj_valid), \
    .micro_job_ready(dut.u_lane``N.u_engine.mj_ready), \
    .micro_op(dut.u_lane``N.u_engine.micro.op), \
    .micro_node(dut.u_lane``N.u_engine.micro.node), \
    .timer_free(dut.u_lane``N.u_engine.timer_free), \
    .timer_ready(dut.u_lane``N.u_engine.treq_ready), \
    .timer_valid(dut.u_lane``N.u_engine.timer_valid), \
    .timer_kind(dut.u_lane``N.u_engine.timer_request.kind), \
    .timer_node(dut.u_lane``N.u_engine.timer_request.node), \
    .refill(dut.u_lane``N.u_engine.free_head_valid && !dut.u_lane``N.u_engine.free_second_known), \
    .grant(dut.u_lane``N.u_engine.eng_lock_grant), \
    .can_select(dut.u_lane``N.u_engine.can_select), \
    .select_unlink(dut.u_lane``N.u_engine.select_unlink), \
    .select_expiry(dut.u_lane``N.u_engine.select_expiry), \
    .select_command(dut.u_lane``N.u_engine.select_command), \
    .unlink_pick(dut.u_lane``N.u_engine.unlink_pick), \
    .command_opcode(dut.u_lane``N.u_engine.cmd_job.opcode), \
    .state_reset(dut.u_lane``N.u_engine.ENG_RESET), \
    .state_idle(dut.u_lane``N.u_engine.ENG_IDLE), \
    .state_micro_modify(dut.u_lane``N.u_engine.ENG_MICRO_MODIFY), \
    .state_job_check(dut.u_lane``N.u_engine.ENG_JOB_CHECK), \
    .state_walk_start(dut.u_lane``N.u_engine.ENG_WALK_START), \
    .state_end(dut.u_lane``N.u_engine.ENG_END), \
    .phase_ahead(dut.u_lane``N.u_engine.PHASE_AHEAD), \
    .phase_wait(dut.u_lane``N.u_engine.PHASE_WAIT), \
    .kind_unlink(dut.u_lane``N.u_engine.JOB_UNLINK), \
    .kind_insert(dut.u_lane``N.u_engine.JOB_INSERT) \
  );

  `EXI_CONSUME_LANE_PROBE(0)
  `EXI_CONSUME_LANE_PROBE(1)
  `EXI_CONSUME_LANE_PROBE(2)
  `EXI_CONSUME_LANE_PROBE(3)

  exi_consume_timer_probe u_consume_probe_timer (
    .clk(core_clk), .cycle(cyc), .file(probe_file),
    .state(dut.u_timer.state),
    .job_valid(dut.u_timer.job_valid),
    .edit_start(dut.u_timer.edit_start),
    .edit_lane(dut.u_timer.edit_lane),
    .edit_kind(dut.u_timer.queue_data[dut.u_timer.edit_lane].kind),
    .edit_node(dut.u_timer.queue_data[dut.u_timer.edit_lane].node),
    .sweep_start(dut.u_timer.sweep_start)
  );
