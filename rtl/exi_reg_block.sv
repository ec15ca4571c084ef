module exi_reg_block
  import exi_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   reg_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_rst_n,
  output logic                   core_rst_sync_n,
  output logic                   init_start,

  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  input  logic                   init_done,
  input  logic                   bist_mode,
  input  logic                   idle,
  input  logic [LANES-1:0][9:0]  live_count,
  input  logic [15:0]            wheel_time,
  input  logic                   bist_done,
  input  logic                   bist_fail,
  input  logic [MACROS-1:0]      bist_fail_vector,
  input  logic [31:0]            bist_cycles,
  input  logic                   long_walk,

  output logic                   lookup_enable,
  output logic                   command_enable,
  output logic                   timer_enable,
  output logic [19:0]            tick_period,
  output logic [63:0]            seed,
  output logic                   bist_start
);

  typedef enum logic [1:0] {
    PORT_IDLE  = 2'd0,
    PORT_WAIT  = 2'd1,
    PORT_ACKED = 2'd2
  } port_state_t;

  logic        reg_rst_sync_n;
  logic        started;
  port_state_t port_state;
  logic        request_level;
  logic        acknowledge_sync;
  logic [7:0]  hold_addr;
  logic        hold_write;
  logic [31:0] hold_wdata;

  logic        request_sync;
  logic        acknowledge_level;
  logic        access;
  logic [31:0] read_hold;

  logic [2:0]  control;
  logic        seed_refused;
  logic        bist_running;
  logic [31:0] scratch;
  logic [11:0] live_total;
  logic        table_empty;
  logic        idle_seen;
  logic [15:0] wheel_time_seen;
  logic [31:0] long_walks;

  logic        write_access;
  logic        seed_allowed;
  logic [31:0] status_word;
  logic [31:0] read_value;

  // reset synchronizers
  exi_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_core_reset_sync (
    .clk(core_clk),
    .data_in(core_rst_n),
    .data_out(core_rst_sync_n)
  );

  exi_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_reg_reset_sync (
    .clk(reg_clk),
    .data_in(reg_rst_n),
    .data_out(reg_rst_sync_n)
  );

  // initialization sweep starts in the first cycle after core reset
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      started <= 1'b0;
      init_start <= 1'b0;
    end else begin
      started <= 1'b1;
      init_start <= ~started;
    end
  end

  // handshake synchronizers
  exi_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_request_sync (
    .clk(core_clk),
    .data_in(request_level),
    .data_out(request_sync)
  );

  exi_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_acknowledge_sync (
    .clk(reg_clk),
    .data_in(acknowledge_level),
    .data_out(acknowledge_sync)
  );

  // register-domain front end
  // the internal request drops as soon as the acknowledge is seen, so a core
  // reset after that point never repeats an access that the host saw acknowledged
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_sync_n) begin
      port_state <= PORT_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && !acknowledge_sync) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (acknowledge_sync) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            reg_rdata <= hold_write ? 32'd0 : read_hold;
            port_state <= PORT_ACKED;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // access fields, taken with the request and stable until the next one
  always_ff @(posedge reg_clk) begin
    if (reg_rst_sync_n && (port_state == PORT_IDLE) && reg_req && !acknowledge_sync) begin
      hold_addr <= reg_addr;
      hold_write <= reg_write;
      hold_wdata <= reg_wdata;
    end
  end

  // core-domain handshake
  // an access waits for the end of initialization; the fields are read one
  // cycle after the synchronized request is first seen
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      access <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      access <= request_sync & ~acknowledge_level & ~access & init_done;
      if (access) begin
        acknowledge_level <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_level <= 1'b0;
      end
    end
  end

  // status inputs
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      live_total <= '0;
      table_empty <= 1'b1;
      idle_seen <= 1'b0;
      wheel_time_seen <= '0;
    end else begin
      live_total <= {2'b00, live_count[0]} + {2'b00, live_count[1]} + {2'b00, live_count[2]} + {2'b00, live_count[3]};
      table_empty <= (live_total == 12'd0);
      idle_seen <= idle;
      wheel_time_seen <= wheel_time;
    end
  end

  // configuration registers
  assign write_access = access & hold_write;
  assign seed_allowed = (control[1:0] == 2'b00) & idle_seen & table_empty;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      control <= '0;
      tick_period <= TICK_PERIOD_RESET;
      seed <= '0;
      scratch <= '0;
      seed_refused <= 1'b0;
      bist_running <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      if (bist_done) begin
        bist_running <= 1'b0;
      end
      if (write_access) begin
        case (hold_addr)
          REG_CTRL: begin
            control <= hold_wdata[2:0];
          end
          REG_STATUS: begin
            if (hold_wdata[1]) begin
              seed_refused <= 1'b0;
            end
          end
          REG_TICK_PERIOD: begin
            if (hold_wdata[19:0] < TICK_PERIOD_MIN) begin
              tick_period <= TICK_PERIOD_MIN;
            end else begin
              tick_period <= hold_wdata[19:0];
            end
          end
          REG_SEED_LO: begin
            if (seed_allowed) begin
              seed[31:0] <= hold_wdata;
            end else begin
              seed_refused <= 1'b1;
            end
          end
          REG_SEED_HI: begin
            if (seed_allowed) begin
              seed[63:32] <= hold_wdata;
            end else begin
              seed_refused <= 1'b1;
            end
          end
          REG_BIST_CTRL: begin
            if (hold_wdata[0] && bist_mode && !bist_running && !bist_done) begin
              bist_start <= 1'b1;
              bist_running <= 1'b1;
            end
          end
          REG_SCRATCH: begin
            scratch <= hold_wdata;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // long-walk count, a clear wins over a count in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      long_walks <= '0;
    end else if (write_access && (hold_addr == REG_LONG_WALKS)) begin
      long_walks <= '0;
    end else if (long_walk && (long_walks != 32'hffff_ffff)) begin
      long_walks <= long_walks + 32'd1;
    end
  end

  assign lookup_enable = control[0];
  assign command_enable = control[1];
  assign timer_enable = control[2];

  // read data
  assign status_word = {25'd0, bist_fail, bist_done, bist_mode, table_empty, idle_seen, seed_refused, init_done};

  always_comb begin
    case (hold_addr)
      REG_ID: read_value = EXI_ID;
      REG_CTRL: read_value = {29'd0, control};
      REG_STATUS: read_value = status_word;
      REG_TICK_PERIOD: read_value = {12'd0, tick_period};
      REG_WHEEL_TIME: read_value = {16'd0, wheel_time_seen};
      REG_SEED_LO: read_value = seed[31:0];
      REG_SEED_HI: read_value = seed[63:32];
      REG_LIVE_COUNT: read_value = {20'd0, live_total};
      REG_BIST_CTRL: read_value = {31'd0, bist_running};
      REG_BIST_FAIL: read_value = {{(32 - MACROS){1'b0}}, bist_fail_vector};
      REG_BIST_CYCLES: read_value = bist_cycles;
      REG_SCRATCH: read_value = scratch;
      REG_LONG_WALKS: read_value = long_walks;
      default: read_value = '0;
    endcase
  end

  // read-data holding register, without reset so that a read completed just
  // before a core reset still returns its data
  always_ff @(posedge core_clk) begin
    if (access && !hold_write) begin
      read_hold <= read_value;
    end
  end

endmodule
