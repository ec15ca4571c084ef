module exi_lane
  import exi_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ingress
  input  logic         disp_valid,
  input  dispatch_t    disp,
  output logic         ctx_free,
  output logic         blocked_valid,
  output logic [4:0]   blocked_slot,
  output logic         lock_retry,
  output logic         result_valid,
  output result_t      result,

  // command path
  input  logic         cmd_valid,
  input  job_t         cmd_job,
  output logic         cmd_ready,
  output logic         ntf_valid,
  output ntf_t         ntf,
  input  logic         ntf_ready,

  // timer
  output logic         treq_valid,
  output treq_t        treq,
  input  logic         treq_ready,
  input  logic         mj_valid,
  input  micro_job_t   mj,
  output logic         mj_ready,
  output logic         mj_reply_valid,
  output micro_reply_t mj_reply,
  input  logic         exp_valid,
  input  expiry_t      exp,
  output logic         exp_ready,
  input  logic [15:0]  wheel_time,

  // top
  input  logic         init_start,
  output logic         init_done,
  output logic [9:0]   live_count,
  output logic         idle,
  input  bist_bus_t    bist_bus,
  output logic [2:0]   bist_fail
);

  // engine bank requests
  logic            eng_master_req;
  logic            eng_master_we;
  logic [7:0]      eng_master_addr;
  logic [127:0]    eng_master_wdata;
  logic            eng_master_grant;
  logic [1:0]      eng_node_req;
  logic [1:0]      eng_node_we;
  logic [1:0][7:0] eng_node_addr;
  logic [1:0][255:0] eng_node_wdata;
  logic [1:0]      eng_node_grant;

  // walker bank requests
  logic            walk_master_req;
  logic [7:0]      walk_master_addr;
  logic            walk_master_grant;
  logic [1:0]      walk_node_req;
  logic [1:0][7:0] walk_node_addr;
  logic [1:0]      walk_node_grant;

  // bank ports
  logic            master_ce;
  logic            master_we;
  logic [7:0]      master_addr;
  logic [127:0]    master_rdata;
  logic [1:0]      node_ce;
  logic [1:0]      node_we;
  logic [1:0][7:0] node_addr;
  logic [1:0][255:0] node_rdata;

  // lock
  logic                           eng_lock_valid;
  logic [7:0]                     eng_lock_row;
  logic [21:0]                    eng_lock_tag;
  logic                           eng_lock_grant;
  logic                           eng_lock_release;
  logic                           acq_valid;
  logic [WALK_CONTEXTS-1:0]       acq_ctx;
  logic [7:0]                     acq_row;
  logic [21:0]                    acq_tag;
  logic                           acq_ok;
  logic [WALK_CONTEXTS-1:0]       lock_release;
  logic [WALK_CONTEXTS-1:0][7:0]  ctx_row;
  logic [WALK_CONTEXTS-1:0][21:0] ctx_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WALK_CONTEXTS-1:0]       hold;
  /* verilator lint_on UNUSEDSIGNAL */

  // claims and unlink posts
  logic [WALK_CONTEXTS-1:0]         claim_valid;
  node_index_t [WALK_CONTEXTS-1:0]  claim_node;
  logic                             unlink_valid;
  logic [$clog2(WALK_CONTEXTS)-1:0] unlink_ctx;
  node_index_t                      unlink_node;
  logic [7:0]                       unlink_row;
  logic [21:0]                      unlink_tag;
  logic [WALK_CONTEXTS-1:0]         claim_clear;

  logic walker_idle;
  logic engine_idle;

  // bank port arbiters, the engine first
  assign eng_master_grant = eng_master_req;
  assign walk_master_grant = ~eng_master_req;
  assign master_ce = eng_master_req | walk_master_req;
  assign master_we = eng_master_req & eng_master_we;
  assign master_addr = eng_master_req ? eng_master_addr : walk_master_addr;

  assign eng_node_grant = eng_node_req;
  assign walk_node_grant = ~eng_node_req;
  assign node_ce = eng_node_req | walk_node_req;
  assign node_we = eng_node_req & eng_node_we;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      node_addr[b] = eng_node_req[b] ? eng_node_addr[b] : walk_node_addr[b];
    end
  end

  // macros
  exi_sram_master u_master (
    .clk(clk),
    .rst_n(rst_n),
    .ce(master_ce),
    .we(master_we),
    .addr(master_addr),
    .wdata(eng_master_wdata),
    .rdata(master_rdata),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[0])
  );

  exi_sram_node u_node_a (
    .clk(clk),
    .rst_n(rst_n),
    .ce(node_ce[0]),
    .we(node_we[0]),
    .addr(node_addr[0]),
    .wdata(eng_node_wdata[0]),
    .rdata(node_rdata[0]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[1])
  );

  exi_sram_node u_node_b (
    .clk(clk),
    .rst_n(rst_n),
    .ce(node_ce[1]),
    .we(node_we[1]),
    .addr(node_addr[1]),
    .wdata(eng_node_wdata[1]),
    .rdata(node_rdata[1]),
    .bist_bus(bist_bus),
    .bist_fail(bist_fail[2])
  );

  // lookup contexts
  exi_walker #(
    .LANE(LANE)
  ) u_walker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .disp_valid(disp_valid),
    .disp(disp),
    .ctx_free(ctx_free),
    .blocked_valid(blocked_valid),
    .blocked_slot(blocked_slot),
    .result_valid(result_valid),
    .result(result),
    .acq_valid(acq_valid),
    .acq_ctx(acq_ctx),
    .acq_row(acq_row),
    .acq_tag(acq_tag),
    .acq_ok(acq_ok),
    .lock_release(lock_release),
    .ctx_row(ctx_row),
    .ctx_tag(ctx_tag),
    .master_req(walk_master_req),
    .master_addr(walk_master_addr),
    .master_grant(walk_master_grant),
    .master_rdata(master_rdata),
    .node_req(walk_node_req),
    .node_addr(walk_node_addr),
    .node_grant(walk_node_grant),
    .node_rdata(node_rdata),
    .claim_valid(claim_valid),
    .claim_node(claim_node),
    .unlink_valid(unlink_valid),
    .unlink_ctx(unlink_ctx),
    .unlink_node(unlink_node),
    .unlink_row(unlink_row),
    .unlink_tag(unlink_tag),
    .claim_clear(claim_clear),
    .idle(walker_idle)
  );

  // head locks
  exi_lock_partition u_lock (
    .clk(clk),
    .rst_n(rst_n),
    .acq_valid(acq_valid),
    .acq_ctx(acq_ctx),
    .acq_row(acq_row),
    .acq_tag(acq_tag),
    .acq_ok(acq_ok),
    .release_ctx(lock_release),
    .hold_row(ctx_row),
    .hold_tag(ctx_tag),
    .hold(hold),
    .eng_lock_valid(eng_lock_valid),
    .eng_lock_row(eng_lock_row),
    .eng_lock_tag(eng_lock_tag),
    .eng_lock_grant(eng_lock_grant),
    .eng_lock_release(eng_lock_release),
    .lock_retry(lock_retry)
  );

  // update engine
  exi_engine #(
    .LANE(LANE)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_job(cmd_job),
    .cmd_ready(cmd_ready),
    .ntf_valid(ntf_valid),
    .ntf(ntf),
    .ntf_ready(ntf_ready),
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
    .wheel_time(wheel_time),
    .init_start(init_start),
    .init_done(init_done),
    .live_count(live_count),
    .idle(engine_idle),
    .eng_master_req(eng_master_req),
    .eng_master_we(eng_master_we),
    .eng_master_addr(eng_master_addr),
    .eng_master_wdata(eng_master_wdata),
    .eng_master_grant(eng_master_grant),
    .master_rdata(master_rdata),
    .eng_node_req(eng_node_req),
    .eng_node_we(eng_node_we),
    .eng_node_addr(eng_node_addr),
    .eng_node_wdata(eng_node_wdata),
    .eng_node_grant(eng_node_grant),
    .node_rdata(node_rdata),
    .eng_lock_valid(eng_lock_valid),
    .eng_lock_row(eng_lock_row),
    .eng_lock_tag(eng_lock_tag),
    .eng_lock_grant(eng_lock_grant),
    .eng_lock_release(eng_lock_release),
    .claim_valid(claim_valid),
    .claim_node(claim_node),
    .unlink_valid(unlink_valid),
    .unlink_ctx(unlink_ctx),
    .unlink_node(unlink_node),
    .unlink_row(unlink_row),
    .unlink_tag(unlink_tag),
    .claim_clear(claim_clear)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= walker_idle & engine_idle;
    end
  end

endmodule
