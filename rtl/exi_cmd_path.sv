module exi_cmd_path
  import exi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [CMD_W-1:0]      cmd_data,
  output logic                  ntf_valid,
  input  logic                  ntf_ready,
  output logic [NTF_W-1:0]      ntf_data,

  input  logic [63:0]           seed,
  input  logic                  command_enable,
  input  logic                  init_done,
  input  logic                  bist_mode,
  input  logic [15:0]           wheel_time,
  output logic                  idle,

  output logic [LANES-1:0]      job_valid,
  output job_t                  job,
  input  logic [LANES-1:0]      job_ready,
  input  logic [LANES-1:0]      lane_ntf_valid,
  input  ntf_t [LANES-1:0]      lane_ntf,
  output logic [LANES-1:0]      lane_ntf_ready
);

  localparam int SOURCES = LANES + 1;

  logic                  accept;
  logic                  busy;
  logic [1:0]            age;
  cmd_t                  command;
  hash_t                 command_hash;
  logic [1:0]            command_lane;
  logic                  command_invalid;
  logic                  decide;
  logic                  finish;
  logic                  commands_allowed;

  logic                  own_valid;
  ntf_t                  own_ntf;
  logic [LANES-1:0]      held_valid;
  ntf_t [LANES-1:0]      held_ntf;
  logic [LANES-1:0]      lane_taken;
  logic [SOURCES-1:0]    source_valid;
  ntf_t [SOURCES-1:0]    source_ntf;
  logic [SOURCES-1:0]    source_grant;
  logic [2:0]            last_source;
  logic                  ntf_load;
  ntf_t                  ntf_next;

  // command register; it loads while idle and holds the accepted command
  // until the command leaves, so one command is in the path at a time
  assign accept = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (!busy) begin
      command <= cmd_t'(cmd_data);
    end
  end

  // hash of the insert key, two cycles
  exi_hash u_hash (
    .clk(clk),
    .key(command.key),
    .seed(seed),
    .hash(command_hash)
  );

  // validity and lane
  assign command_invalid = (command.opcode == OP_INVALID)
                         | ((command.opcode != OP_DELETE) & (command.timeout == 13'd0))
                         | ((command.opcode == OP_INSERT) & (command.prefix_len > 8'd128));
  assign command_lane = (command.opcode == OP_INSERT) ? command_hash.lane : command.key[10:9];

  // steering: the job bus is shared, each lane has its own valid
  assign job.opcode = command.opcode;
  assign job.one_shot = command.one_shot;
  assign job.timeout = command.timeout;
  assign job.action = command.action;
  assign job.row = command_hash.row;
  assign job.tag = command_hash.tag;
  assign job.node = node_index_t'(command.key[8:0]);
  assign job.generation = command.key[18:11];
  assign job.remote_addr = command.remote_addr;
  assign job.prefix_len = command.prefix_len;
  assign job.remote_port = command.remote_port;
  assign job.port_mask = command.port_mask;

  assign decide = busy & (age == 2'd2);
  assign finish = (decide & command_invalid & ~own_valid) | (|(job_valid & job_ready));
  assign commands_allowed = command_enable & init_done & ~bist_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      age <= '0;
      job_valid <= '0;
      cmd_ready <= 1'b0;
    end else begin
      if (accept) begin
        busy <= 1'b1;
        age <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (busy && (age != 2'd3) && !(decide && command_invalid)) begin
        age <= age + 1'b1;
      end
      if (decide && !command_invalid) begin
        job_valid <= LANES'(1) << command_lane;
      end else begin
        job_valid <= job_valid & ~job_ready;
      end
      cmd_ready <= commands_allowed & ~accept & (~busy | finish);
    end
  end

  // answer to an invalid command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else if (decide && command_invalid && !own_valid) begin
      own_valid <= 1'b1;
    end else if (source_grant[LANES] && ntf_load) begin
      own_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide && command_invalid && !own_valid) begin
      own_ntf.kind <= command.opcode;
      own_ntf.status <= ST_INVALID;
      own_ntf.handle <= '0;
      own_ntf.action <= command.action;
      own_ntf.info <= wheel_time;
    end
  end

  // one notice buffer a lane; its ready is registered
  for (genvar l = 0; l < LANES; l++) begin : g_lane_notice
    logic arrive;
    logic held_next;

    assign lane_taken[l] = source_grant[l] & ntf_load;
    assign arrive = lane_ntf_valid[l] & lane_ntf_ready[l];
    assign held_next = (held_valid[l] & ~lane_taken[l]) | arrive;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[l] <= 1'b0;
        lane_ntf_ready[l] <= 1'b0;
      end else begin
        held_valid[l] <= held_next;
        lane_ntf_ready[l] <= ~held_next;
      end
    end

    always_ff @(posedge clk) begin
      if (arrive) begin
        held_ntf[l] <= lane_ntf[l];
      end
    end
  end

  // notice merge, round robin over the lanes and the invalid answers
  assign source_valid = {own_valid, held_valid};
  assign source_ntf = {own_ntf, held_ntf};

  always_comb begin
    source_grant = '0;
    ntf_next = source_ntf[0];
    for (int step = 1; step <= SOURCES; step++) begin
      int index;
      index = (int'(last_source) + step) % SOURCES;
      if (source_grant == '0 && source_valid[index]) begin
        source_grant[index] = 1'b1;
        ntf_next = source_ntf[index];
      end
    end
  end

  assign ntf_load = (|source_valid) & (~ntf_valid | ntf_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ntf_valid <= 1'b0;
      ntf_data <= '0;
      last_source <= 3'(SOURCES - 1);
    end else begin
      if (ntf_load) begin
        ntf_valid <= 1'b1;
        ntf_data <= ntf_next;
        for (int s = 0; s < SOURCES; s++) begin
          if (source_grant[s]) begin
            last_source <= 3'(s);
          end
        end
      end else if (ntf_ready) begin
        ntf_valid <= 1'b0;
      end
    end
  end

  assign idle = ~busy & ~own_valid & ~(|held_valid) & ~ntf_valid;

endmodule
