package exi_tb_pkg;

  localparam int LKREQ_W = 178;
  localparam int LKRSP_W = 34;
  localparam int CMD_W = 232;
  localparam int NTF_W = 48;

  localparam int LANES = 4;
  localparam int LANE_NODES = 512;
  localparam int ROW_WAYS = 4;
  // lkreq_ready is high below READY_OUTSTANDING lookups outstanding, may be
  // low from there while that many wait for their walk's decision, and is
  // low at MAX_OUTSTANDING
  localparam int READY_OUTSTANDING = 32;
  localparam int MAX_OUTSTANDING = 64;
  localparam int WALK_CONTEXTS = 4;
  localparam int INIT_CYCLES = 256;
  localparam int CORE_RESET_MIN = 8;
  localparam int REG_RESET_MIN = 4;
  localparam int BIST_MACROS = 17;
  localparam int BIST_CYCLES_MAX = 12000;
  localparam int LONG_WALK_DEPTH = 7;

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // opcodes, notice kinds and statuses
  localparam bit [1:0] OP_INSERT = 2'd0;
  localparam bit [1:0] OP_DELETE = 2'd1;
  localparam bit [1:0] OP_REFRESH = 2'd2;
  localparam bit [1:0] OP_INVALID = 2'd3;
  localparam bit [1:0] KIND_EXPIRED = 2'd3;
  localparam bit [2:0] ST_OK = 3'd0;
  localparam bit [2:0] ST_ROW_FULL = 3'd1;
  localparam bit [2:0] ST_LANE_FULL = 3'd2;
  localparam bit [2:0] ST_STALE = 3'd3;
  localparam bit [2:0] ST_CONSUMED = 3'd4;
  localparam bit [2:0] ST_INVALID = 3'd5;

  // register map
  localparam bit [7:0] R_ID = 8'h00;
  localparam bit [7:0] R_CTRL = 8'h01;
  localparam bit [7:0] R_STATUS = 8'h02;
  localparam bit [7:0] R_TICK_PERIOD = 8'h03;
  localparam bit [7:0] R_WHEEL_TIME = 8'h04;
  localparam bit [7:0] R_SEED_LO = 8'h05;
  localparam bit [7:0] R_SEED_HI = 8'h06;
  localparam bit [7:0] R_LIVE_COUNT = 8'h07;
  localparam bit [7:0] R_BIST_CTRL = 8'h08;
  localparam bit [7:0] R_BIST_FAIL = 8'h09;
  localparam bit [7:0] R_BIST_CYCLES = 8'h0a;
  localparam bit [7:0] R_SCRATCH = 8'h0b;
  localparam bit [7:0] R_LONG_WALKS = 8'h0c;
  localparam bit [31:0] ID_VALUE = 32'h4558_4901;
  localparam int TICK_PERIOD_RESET = 800;
  localparam int TICK_PERIOD_MIN = 16;

  localparam bit [31:0] ST_INITIALIZED = 32'h01;
  localparam bit [31:0] ST_SEED_REFUSED = 32'h02;
  localparam bit [31:0] ST_IDLE = 32'h04;
  localparam bit [31:0] ST_TABLE_EMPTY = 32'h08;
  localparam bit [31:0] ST_BIST_MODE = 32'h10;
  localparam bit [31:0] ST_BIST_DONE = 32'h20;
  localparam bit [31:0] ST_BIST_FAIL = 32'h40;

  typedef struct {
    bit [31:0] key;
    bit [127:0] raddr;
    bit [15:0] rport;
    bit [1:0] context_id;
  } lookup_t;

  typedef struct {
    bit [1:0] context_id;
    bit hit;
    bit consumed;
    bit [15:0] action;
    bit [10:0] handle;
    bit [2:0] depth;
  } response_t;

  typedef struct {
    bit [1:0] opcode;
    bit oneshot;
    bit [12:0] timeout;
    bit [15:0] action;
    bit [31:0] key;
    bit [127:0] raddr;
    bit [7:0] prefix;
    bit [15:0] rport;
    bit [15:0] pmask;
    bit [10:0] handle;
    bit [7:0] generation;
  } command_t;

  typedef struct {
    bit [1:0] kind;
    bit [2:0] status;
    bit [10:0] handle;
    bit [15:0] action;
    bit [15:0] info;
  } notice_t;

  // field packing
  function automatic bit [LKREQ_W-1:0] pack_lookup(lookup_t q);
    return {q.key, q.raddr, q.rport, q.context_id};
  endfunction

  function automatic response_t unpack_response(bit [LKRSP_W-1:0] d);
    response_t r;
    r.context_id = d[33:32];
    r.hit = d[31];
    r.consumed = d[30];
    r.action = d[29:14];
    r.handle = d[13:3];
    r.depth = d[2:0];
    return r;
  endfunction

  function automatic bit [CMD_W-1:0] pack_command(command_t c);
    bit [31:0] key_field;
    key_field = c.key;
    if (c.opcode == OP_DELETE || c.opcode == OP_REFRESH) begin
      key_field[18:11] = c.generation;
      key_field[10:0] = c.handle;
    end
    return {c.opcode, c.oneshot, c.timeout, c.action, key_field, c.raddr, c.prefix, c.rport, c.pmask};
  endfunction

  function automatic notice_t unpack_notice(bit [NTF_W-1:0] d);
    notice_t n;
    n.kind = d[47:46];
    n.status = d[45:43];
    n.handle = d[42:32];
    n.action = d[31:16];
    n.info = d[15:0];
    return n;
  endfunction

  function automatic string lookup_text(lookup_t q);
    return $sformatf("key %08h addr %032h port %04h ctx %0d", q.key, q.raddr, q.rport, q.context_id);
  endfunction

  function automatic string response_text(response_t r);
    return $sformatf("ctx %0d hit %0d consumed %0d action %04h handle %0d depth %0d",
                     r.context_id, r.hit, r.consumed, r.action, r.handle, r.depth);
  endfunction

  function automatic string command_text(command_t c);
    if (c.opcode == OP_INSERT)
      return $sformatf("insert key %08h action %04h timeout %0d oneshot %0d prefix %0d addr %032h port %04h mask %04h",
                       c.key, c.action, c.timeout, c.oneshot, c.prefix, c.raddr, c.rport, c.pmask);
    if (c.opcode == OP_DELETE)
      return $sformatf("delete handle %0d generation %0d action %04h", c.handle, c.generation, c.action);
    if (c.opcode == OP_REFRESH)
      return $sformatf("refresh handle %0d generation %0d action %04h timeout %0d",
                       c.handle, c.generation, c.action, c.timeout);
    return $sformatf("opcode 3 action %04h", c.action);
  endfunction

  function automatic string notice_text(notice_t n);
    return $sformatf("kind %0d status %0d handle %0d action %04h info %04h",
                     n.kind, n.status, n.handle, n.action, n.info);
  endfunction

  // key hash
  function automatic bit [15:0] sbox16(bit [15:0] x);
    bit [3:0] table_s [16] = '{4'hc, 4'h5, 4'h6, 4'hb, 4'h9, 4'h0, 4'ha, 4'hd,
                               4'h3, 4'he, 4'hf, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2};
    bit [15:0] y;
    for (int i = 0; i < 4; i++)
      y[4*i +: 4] = table_s[x[4*i +: 4]];
    return y;
  endfunction

  function automatic bit [15:0] rotl16(bit [15:0] v, int n);
    return (v << n) | (v >> (16 - n));
  endfunction

  function automatic bit [15:0] diffuse16(bit [15:0] v);
    return v ^ rotl16(v, 5) ^ rotl16(v, 9);
  endfunction

  function automatic bit [15:0] round16(bit [15:0] x, bit [15:0] a, bit [15:0] b);
    return sbox16(diffuse16(sbox16(x ^ a)) ^ b);
  endfunction

  function automatic bit [31:0] hash32(bit [31:0] k, bit [63:0] s);
    bit [15:0] l0, r0, l1, r1, l2, r2;
    l0 = k[31:16];
    r0 = k[15:0];
    r1 = l0 ^ round16(r0, s[15:0], s[31:16]);
    l1 = r0;
    r2 = l1 ^ round16(r1, s[47:32], s[63:48]);
    l2 = r1;
    return {r2, l2};
  endfunction

  function automatic int hash_lane(bit [31:0] k, bit [63:0] s);
    bit [31:0] h;
    h = hash32(k, s);
    return int'(h[31:30]);
  endfunction

  function automatic int hash_row(bit [31:0] k, bit [63:0] s);
    bit [31:0] h;
    h = hash32(k, s);
    return int'(h[29:22]);
  endfunction

  // lane and row together, as one bucket number 0 to 1023
  function automatic int hash_bucket(bit [31:0] k, bit [63:0] s);
    bit [31:0] h;
    h = hash32(k, s);
    return int'(h[31:22]);
  endfunction

  function automatic bit [21:0] hash_tag(bit [31:0] k, bit [63:0] s);
    bit [31:0] h;
    h = hash32(k, s);
    return h[21:0];
  endfunction

  // remote address and port compare
  function automatic bit fields_match(bit [127:0] node_addr, int prefix, bit [15:0] node_port, bit [15:0] mask,
                                      bit [127:0] addr, bit [15:0] port);
    bit [127:0] keep;
    if (prefix <= 0)
      keep = '0;
    else if (prefix >= 128)
      keep = '1;
    else
      keep = ~((128'd1 << (128 - prefix)) - 128'd1);
    if (((node_addr ^ addr) & keep) != '0)
      return 1'b0;
    return ((node_port ^ port) & mask) == '0;
  endfunction

  // random numbers, the same in every simulator
  class exi_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
      void'(next64());
      void'(next64());
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] v;
      v = next64();
      return v[63:32];
    endfunction

    // uniform in 0 .. n-1
    function int below(int n);
      bit [63:0] v;
      if (n <= 1)
        return 0;
      v = next64();
      return int'(v[62:31] % n);
    endfunction

    function int range(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    // one draw a statement: simulators differ in the order in which they
    // evaluate the operands of a wide concatenation
    function bit [127:0] next128();
      bit [63:0] high;
      bit [63:0] low;
      high = next64();
      low = next64();
      return {high, low};
    endfunction
  endclass

endpackage
