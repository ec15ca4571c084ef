package exi_pkg;

  // sizing
  parameter int WALK_CONTEXTS = 4;
  parameter int LANES = 4;
  parameter int ROWS = 256;
  parameter int WAYS = 4;
  parameter int SLOTS = 32;
  parameter int REORDER_DEPTH = 64;
  parameter int WHEEL_SLOTS = 256;
  parameter int MACROS = 17;

  // north port widths
  parameter int LKREQ_W = 178;
  parameter int LKRSP_W = 34;
  parameter int CMD_W = 232;
  parameter int NTF_W = 48;

  // lookup request fields
  typedef struct packed {
    logic [7:0]   addr_index;
    logic [15:0]  local_port;
    logic [7:0]   protocol;
    logic [127:0] remote_addr;
    logic [15:0]  remote_port;
    logic [1:0]   source;
  } lkreq_t;

  // lookup response fields
  typedef struct packed {
    logic [1:0]  source;
    logic        hit;
    logic        consumed;
    logic [15:0] action;
    logic [10:0] handle;
    logic [2:0]  depth;
  } lkrsp_t;

  // command opcodes
  typedef enum logic [1:0] {
    OP_INSERT  = 2'd0,
    OP_DELETE  = 2'd1,
    OP_REFRESH = 2'd2,
    OP_INVALID = 2'd3
  } opcode_t;

  // command fields
  typedef struct packed {
    logic [1:0]   opcode;
    logic         one_shot;
    logic [12:0]  timeout;
    logic [15:0]  action;
    logic [31:0]  key;
    logic [127:0] remote_addr;
    logic [7:0]   prefix_len;
    logic [15:0]  remote_port;
    logic [15:0]  port_mask;
  } cmd_t;

  // notice kinds and status codes
  typedef enum logic [1:0] {
    NTF_INSERT  = 2'd0,
    NTF_DELETE  = 2'd1,
    NTF_REFRESH = 2'd2,
    NTF_EXPIRED = 2'd3
  } ntf_kind_t;

  typedef enum logic [2:0] {
    ST_OK        = 3'd0,
    ST_ROW_FULL  = 3'd1,
    ST_LANE_FULL = 3'd2,
    ST_STALE     = 3'd3,
    ST_CONSUMED  = 3'd4,
    ST_INVALID   = 3'd5
  } status_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  status;
    logic [10:0] handle;
    logic [15:0] action;
    logic [15:0] info;
  } ntf_t;

  // node handle: lane, bank, row
  typedef struct packed {
    logic [1:0] lane;
    logic       bank;
    logic [7:0] row;
  } handle_t;

  // node index inside a lane: bank, row
  typedef struct packed {
    logic       bank;
    logic [7:0] row;
  } node_index_t;

  typedef enum logic [1:0] {
    NODE_FREE = 2'd0,
    NODE_LIVE = 2'd1,
    NODE_DEAD = 2'd2
  } node_state_t;

  // node word, 256 bits
  typedef struct packed {
    logic [127:0] remote_addr;
    logic [7:0]   prefix_len;
    logic [15:0]  remote_port;
    logic [15:0]  port_mask;
    logic [15:0]  action;
    logic         one_shot;
    logic [1:0]   state;
    logic         chain_next_valid;
    node_index_t  chain_next;
    logic         timer_next_valid;
    handle_t      timer_next;
    logic         timer_prev_valid;
    handle_t      timer_prev;
    logic [15:0]  expiry;
    logic [7:0]   owner_row;
    logic [1:0]   owner_way;
    logic [7:0]   generation;
    logic         spare;
  } node_t;

  // master way, 32 bits; a master row holds ways 3..0 from the top
  typedef struct packed {
    logic        valid;
    logic [21:0] tag;
    node_index_t head;
  } way_t;

  // hash output
  typedef struct packed {
    logic [1:0]  lane;
    logic [7:0]  row;
    logic [21:0] tag;
  } hash_t;

  // ingress to lane
  typedef struct packed {
    logic [4:0]   slot;
    logic [7:0]   row;
    logic [21:0]  tag;
    logic [127:0] remote_addr;
    logic [15:0]  remote_port;
  } dispatch_t;

  // lane to ingress
  typedef struct packed {
    logic [4:0]  slot;
    logic        hit;
    logic        consumed;
    logic [15:0] action;
    logic [10:0] handle;
    logic [2:0]  depth;
  } result_t;

  // command path to update engine
  typedef struct packed {
    logic [1:0]   opcode;
    logic         one_shot;
    logic [12:0]  timeout;
    logic [15:0]  action;
    logic [7:0]   row;
    logic [21:0]  tag;
    node_index_t  node;
    logic [7:0]   generation;
    logic [127:0] remote_addr;
    logic [7:0]   prefix_len;
    logic [15:0]  remote_port;
    logic [15:0]  port_mask;
  } job_t;

  // update engine to timer sequencer
  typedef enum logic [1:0] {
    TREQ_LINK   = 2'd0,
    TREQ_UNLINK = 2'd1,
    TREQ_MOVE   = 2'd2
  } treq_kind_t;

  typedef struct packed {
    logic [1:0]  kind;
    node_index_t node;
    logic [15:0] expiry;
  } treq_t;

  // timer sequencer to update engine
  typedef enum logic [2:0] {
    MJ_READ       = 3'd0,
    MJ_WRITE_NEXT = 3'd1,
    MJ_WRITE_PREV = 3'd2,
    MJ_WRITE_BOTH = 3'd3,
    MJ_FREE       = 3'd4
  } mj_op_t;

  typedef struct packed {
    logic [2:0]  op;
    node_index_t node;
    logic        next_valid;
    handle_t     next;
    logic        prev_valid;
    handle_t     prev;
  } micro_job_t;

  typedef struct packed {
    logic [1:0]  state;
    logic        next_valid;
    handle_t     next;
    logic        prev_valid;
    handle_t     prev;
    logic [15:0] expiry;
  } micro_reply_t;

  typedef struct packed {
    node_index_t node;
    logic [15:0] expiry;
  } expiry_t;

  // mbist broadcast
  typedef struct packed {
    logic active;
    logic op_valid;
    logic op_write;
    logic data_one;
    logic addr_reset;
    logic addr_down;
    logic addr_step;
  } bist_bus_t;

  // macro numbering for the fail vector
  parameter int MACRO_QUEUE0 = 0;
  parameter int MACRO_MASTER0 = 4;
  parameter int MACRO_NODE0 = 8;
  parameter int MACRO_TIMER = 16;

  // register map
  parameter logic [7:0] REG_ID          = 8'h00;
  parameter logic [7:0] REG_CTRL        = 8'h01;
  parameter logic [7:0] REG_STATUS      = 8'h02;
  parameter logic [7:0] REG_TICK_PERIOD = 8'h03;
  parameter logic [7:0] REG_WHEEL_TIME  = 8'h04;
  parameter logic [7:0] REG_SEED_LO     = 8'h05;
  parameter logic [7:0] REG_SEED_HI     = 8'h06;
  parameter logic [7:0] REG_LIVE_COUNT  = 8'h07;
  parameter logic [7:0] REG_BIST_CTRL   = 8'h08;
  parameter logic [7:0] REG_BIST_FAIL   = 8'h09;
  parameter logic [7:0] REG_BIST_CYCLES = 8'h0a;
  parameter logic [7:0] REG_SCRATCH     = 8'h0b;
  parameter logic [7:0] REG_LONG_WALKS  = 8'h0c;

  parameter logic [31:0] EXI_ID = 32'h4558_4901;
  parameter logic [19:0] TICK_PERIOD_RESET = 20'd800;
  parameter logic [19:0] TICK_PERIOD_MIN = 20'd16;

endpackage
