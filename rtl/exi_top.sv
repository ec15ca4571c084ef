module exi_top
  import exi_pkg::*;
(
  input  logic               core_clk,
  input  logic               reg_clk,
  input  logic               core_rst_n,
  input  logic               reg_rst_n,

  input  logic               lkreq_valid,
  output logic               lkreq_ready,
  input  logic [LKREQ_W-1:0] lkreq_data,
  output logic               lkrsp_valid,
  input  logic               lkrsp_ready,
  output logic [LKRSP_W-1:0] lkrsp_data,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [CMD_W-1:0]   cmd_data,
  output logic               ntf_valid,
  input  logic               ntf_ready,
  output logic [NTF_W-1:0]   ntf_data,

  input  logic               reg_req,
  output logic               reg_ack,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  // scan is inserted and stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_mode,
  input  logic [15:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               scan_en,
  output logic [15:0]        scan_out,

  input  logic               bist_mode,
  output logic               bist_done,
  output logic               bist_fail
);

  localparam int BIST_PIPE_STAGES = 2;

  logic                         rst_n;
  logic                         init_start;
  logic                         init_done;
  logic                         idle;
  logic                         lookup_enable;
  logic                         command_enable;
  logic                         timer_enable;
  logic [19:0]                  tick_period;
  logic [63:0]                  seed;
  logic [15:0]                  wheel_time;
  logic                         bist_start;
  logic [MACROS-1:0]            bist_fail_vector;
  logic [31:0]                  bist_cycles;
  bist_bus_t                    bist_bus;
  bist_bus_t                    bist_bus_ingress;
  bist_bus_t                    bist_bus_timer;
  bist_bus_t [LANES-1:0]        bist_bus_lane;
  logic [MACROS-1:0]            macro_fail;

  logic                         ingress_idle;
  logic                         cmd_idle;
  logic                         timer_idle;
  logic                         timer_init_done;
  logic [LANES-1:0]             lane_idle;
  logic [LANES-1:0]             lane_init_done;
  logic [LANES-1:0][9:0]        live_count;
  logic [LANES-1:0]             queue_fail;
  logic [LANES-1:0][2:0]        lane_fail;
  logic                         timer_fail;
  logic                         long_walk;

  logic [LANES-1:0]             disp_valid;
  dispatch_t [LANES-1:0]        disp;
  logic [LANES-1:0]             ctx_free;
  logic [LANES-1:0]             blocked_valid;
  logic [LANES-1:0][4:0]        blocked_slot;
  logic [LANES-1:0]             lock_retry;
  logic [LANES-1:0]             result_valid;
  result_t [LANES-1:0]          result;

  logic [LANES-1:0]             job_valid;
  job_t                         job;
  logic [LANES-1:0]             job_ready;
  logic [LANES-1:0]             lane_ntf_valid;
  ntf_t [LANES-1:0]             lane_ntf;
  logic [LANES-1:0]             lane_ntf_ready;

  logic [LANES-1:0]             treq_valid;
  treq_t [LANES-1:0]            treq;
  logic [LANES-1:0]             treq_ready;
  logic [LANES-1:0]             mj_valid;
  micro_job_t [LANES-1:0]       mj;
  logic [LANES-1:0]             mj_ready;
  logic [LANES-1:0]             mj_reply_valid;
  micro_reply_t [LANES-1:0]     mj_reply;
  logic [LANES-1:0]             exp_valid;
  expiry_t [LANES-1:0]          exp;
  logic [LANES-1:0]             exp_ready;

  // registers and resets
  exi_reg_block u_regs (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .core_rst_sync_n(rst_n),
    .init_start(init_start),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .idle(idle),
    .live_count(live_count),
    .wheel_time(wheel_time),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .bist_fail_vector(bist_fail_vector),
    .bist_cycles(bist_cycles),
    .long_walk(long_walk),
    .lookup_enable(lookup_enable),
    .command_enable(command_enable),
    .timer_enable(timer_enable),
    .tick_period(tick_period),
    .seed(seed),
    .bist_start(bist_start)
  );

  assign init_done = (&lane_init_done) & timer_init_done;
  assign idle = ingress_idle & cmd_idle & (&lane_idle) & timer_idle;

  // lookup ingress
  exi_ingress u_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lkreq_valid(lkreq_valid),
    .lkreq_ready(lkreq_ready),
    .lkreq_data(lkreq_data),
    .lkrsp_valid(lkrsp_valid),
    .lkrsp_ready(lkrsp_ready),
    .lkrsp_data(lkrsp_data),
    .seed(seed),
    .lookup_enable(lookup_enable),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .idle(ingress_idle),
    .long_walk(long_walk),
    .disp_valid(disp_valid),
    .disp(disp),
    .ctx_free(ctx_free),
    .blocked_valid(blocked_valid),
    .blocked_slot(blocked_slot),
    .lock_retry(lock_retry),
    .result_valid(result_valid),
    .result(result),
    .bist_bus(bist_bus_ingress),
    .bist_fail(queue_fail)
  );

  // command path and notices
  exi_cmd_path u_cmd (
    .clk(core_clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .ntf_valid(ntf_valid),
    .ntf_ready(ntf_ready),
    .ntf_data(ntf_data),
    .seed(seed),
    .command_enable(command_enable),
    .init_done(init_done),
    .bist_mode(bist_mode),
    .wheel_time(wheel_time),
    .idle(cmd_idle),
    .job_valid(job_valid),
    .job(job),
    .job_ready(job_ready),
    .lane_ntf_valid(lane_ntf_valid),
    .lane_ntf(lane_ntf),
    .lane_ntf_ready(lane_ntf_ready)
  );

  // lanes
  exi_lane #(
    .LANE(0)
  ) u_lane0 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid[0]),
    .disp(disp[0]),
    .ctx_free(ctx_free[0]),
    .blocked_valid(blocked_valid[0]),
    .blocked_slot(blocked_slot[0]),
    .lock_retry(lock_retry[0]),
    .result_valid(result_valid[0]),
    .result(result[0]),
    .cmd_valid(job_valid[0]),
    .cmd_job(job),
    .cmd_ready(job_ready[0]),
    .ntf_valid(lane_ntf_valid[0]),
    .ntf(lane_ntf[0]),
    .ntf_ready(lane_ntf_ready[0]),
    .treq_valid(treq_valid[0]),
    .treq(treq[0]),
    .treq_ready(treq_ready[0]),
    .mj_valid(mj_valid[0]),
    .mj(mj[0]),
    .mj_ready(mj_ready[0]),
    .mj_reply_valid(mj_reply_valid[0]),
    .mj_reply(mj_reply[0]),
    .exp_valid(exp_valid[0]),
    .exp(exp[0]),
    .exp_ready(exp_ready[0]),
    .wheel_time(wheel_time),
    .init_start(init_start),
    .init_done(lane_init_done[0]),
    .live_count(live_count[0]),
    .idle(lane_idle[0]),
    .bist_bus(bist_bus_lane[0]),
    .bist_fail(lane_fail[0])
  );

  exi_lane #(
    .LANE(1)
  ) u_lane1 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid[1]),
    .disp(disp[1]),
    .ctx_free(ctx_free[1]),
    .blocked_valid(blocked_valid[1]),
    .blocked_slot(blocked_slot[1]),
    .lock_retry(lock_retry[1]),
    .result_valid(result_valid[1]),
    .result(result[1]),
    .cmd_valid(job_valid[1]),
    .cmd_job(job),
    .cmd_ready(job_ready[1]),
    .ntf_valid(lane_ntf_valid[1]),
    .ntf(lane_ntf[1]),
    .ntf_ready(lane_ntf_ready[1]),
    .treq_valid(treq_valid[1]),
    .treq(treq[1]),
    .treq_ready(treq_ready[1]),
    .mj_valid(mj_valid[1]),
    .mj(mj[1]),
    .mj_ready(mj_ready[1]),
    .mj_reply_valid(mj_reply_valid[1]),
    .mj_reply(mj_reply[1]),
    .exp_valid(exp_valid[1]),
    .exp(exp[1]),
    .exp_ready(exp_ready[1]),
    .wheel_time(wheel_time),
    .init_start(init_start),
    .init_done(lane_init_done[1]),
    .live_count(live_count[1]),
    .idle(lane_idle[1]),
    .bist_bus(bist_bus_lane[1]),
    .bist_fail(lane_fail[1])
  );

  exi_lane #(
    .LANE(2)
  ) u_lane2 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid[2]),
    .disp(disp[2]),
    .ctx_free(ctx_free[2]),
    .blocked_valid(blocked_valid[2]),
    .blocked_slot(blocked_slot[2]),
    .lock_retry(lock_retry[2]),
    .result_valid(result_valid[2]),
    .result(result[2]),
    .cmd_valid(job_valid[2]),
    .cmd_job(job),
    .cmd_ready(job_ready[2]),
    .ntf_valid(lane_ntf_valid[2]),
    .ntf(lane_ntf[2]),
    .ntf_ready(lane_ntf_ready[2]),
    .treq_valid(treq_valid[2]),
    .treq(treq[2]),
    .treq_ready(treq_ready[2]),
    .mj_valid(mj_valid[2]),
    .mj(mj[2]),
    .mj_ready(mj_ready[2]),
    .mj_reply_valid(mj_reply_valid[2]),
    .mj_reply(mj_reply[2]),
    .exp_valid(exp_valid[2]),
    .exp(exp[2]),
    .exp_ready(exp_ready[2]),
    .wheel_time(wheel_time),
    .init_start(init_start),
    .init_done(lane_init_done[2]),
    .live_count(live_count[2]),
    .idle(lane_idle[2]),
    .bist_bus(bist_bus_lane[2]),
    .bist_fail(lane_fail[2])
  );

  exi_lane #(
    .LANE(3)
  ) u_lane3 (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid[3]),
    .disp(disp[3]),
    .ctx_free(ctx_free[3]),
    .blocked_valid(blocked_valid[3]),
    .blocked_slot(blocked_slot[3]),
    .lock_retry(lock_retry[3]),
    .result_valid(result_valid[3]),
    .result(result[3]),
    .cmd_valid(job_valid[3]),
    .cmd_job(job),
    .cmd_ready(job_ready[3]),
    .ntf_valid(lane_ntf_valid[3]),
    .ntf(lane_ntf[3]),
    .ntf_ready(lane_ntf_ready[3]),
    .treq_valid(treq_valid[3]),
    .treq(treq[3]),
    .treq_ready(treq_ready[3]),
    .mj_valid(mj_valid[3]),
    .mj(mj[3]),
    .mj_ready(mj_ready[3]),
    .mj_reply_valid(mj_reply_valid[3]),
    .mj_reply(mj_reply[3]),
    .exp_valid(exp_valid[3]),
    .exp(exp[3]),
    .exp_ready(exp_ready[3]),
    .wheel_time(wheel_time),
    .init_start(init_start),
    .init_done(lane_init_done[3]),
    .live_count(live_count[3]),
    .idle(lane_idle[3]),
    .bist_bus(bist_bus_lane[3]),
    .bist_fail(lane_fail[3])
  );

  // timer wheel
  exi_timer u_timer (
    .clk(core_clk),
    .rst_n(rst_n),
    .tick_period(tick_period),
    .timer_enable(timer_enable),
    .init_start(init_start),
    .init_done(timer_init_done),
    .idle(timer_idle),
    .wheel_time(wheel_time),
    .treq_valid(treq_valid),
    .treq(treq),
    .treq_ready(treq_ready),
    .mj_valid(mj_valid),
    .mj(mj),
    .mj_ready(mj_ready),
    .mj_reply_valid(mj_reply_valid),
    .mj_reply(mj_reply),
    .exp_valid(exp_valid),
    .exp(exp),
    .exp_ready(exp_ready),
    .bist_bus(bist_bus_timer),
    .bist_fail(timer_fail)
  );

  // memory bist and its bus, equal depth to every wrapper
  exi_bist_ctrl u_bist (
    .clk(core_clk),
    .rst_n(rst_n),
    .start(bist_start),
    .bist_mode(bist_mode),
    .bist_bus(bist_bus),
    .fail_in(macro_fail),
    .done(bist_done),
    .fail(bist_fail),
    .fail_vector(bist_fail_vector),
    .cycles(bist_cycles)
  );

  exi_bist_pipe #(
    .WIDTH($bits(bist_bus_t)),
    .STAGES(BIST_PIPE_STAGES)
  ) u_bist_pipe_ingress (
    .clk(core_clk),
    .rst_n(rst_n),
    .data_in(bist_bus),
    .data_out(bist_bus_ingress)
  );

  exi_bist_pipe #(
    .WIDTH($bits(bist_bus_t)),
    .STAGES(BIST_PIPE_STAGES)
  ) u_bist_pipe_timer (
    .clk(core_clk),
    .rst_n(rst_n),
    .data_in(bist_bus),
    .data_out(bist_bus_timer)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_bist_pipe_lane
    exi_bist_pipe #(
      .WIDTH($bits(bist_bus_t)),
      .STAGES(BIST_PIPE_STAGES)
    ) u_bist_pipe (
      .clk(core_clk),
      .rst_n(rst_n),
      .data_in(bist_bus),
      .data_out(bist_bus_lane[l])
    );
  end

  // fail vector in the order of BIST_FAIL
  for (genvar l = 0; l < LANES; l++) begin : g_fail
    assign macro_fail[MACRO_QUEUE0 + l] = queue_fail[l];
    assign macro_fail[MACRO_MASTER0 + l] = lane_fail[l][0];
    assign macro_fail[MACRO_NODE0 + 2 * l] = lane_fail[l][1];
    assign macro_fail[MACRO_NODE0 + 2 * l + 1] = lane_fail[l][2];
  end

  assign macro_fail[MACRO_TIMER] = timer_fail;

  assign scan_out = '0;

endmodule
