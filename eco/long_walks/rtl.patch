diff -ruN a/rtl/exi_ingress.sv b/rtl/exi_ingress.sv
--- a/rtl/exi_ingress.sv	2026-12-23 17:53:33.719473132 +0000
+++ b/rtl/exi_ingress.sv	2026-12-23 17:56:26.570263685 +0000
@@ -19,6 +19,7 @@
   input  logic                    init_done,
   input  logic                    bist_mode,
   output logic                    idle,
+  output logic                    long_walk,
 
   output logic [LANES-1:0]        disp_valid,
   output dispatch_t [LANES-1:0]   disp,
@@ -493,6 +494,15 @@
     end
   end
 
+  // long-walk pulse, taken from the response that transfers
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      long_walk <= 1'b0;
+    end else begin
+      long_walk <= lkrsp_valid & lkrsp_ready & (lkrsp_data[2:0] == 3'd7);
+    end
+  end
+
   // outstanding count and registered ready; a lookup counts until its
   // response has left
   assign lookups_allowed = lookup_enable & init_done & ~bist_mode;
diff -ruN a/rtl/exi_pkg.sv b/rtl/exi_pkg.sv
--- a/rtl/exi_pkg.sv	2026-12-23 17:53:33.719625868 +0000
+++ b/rtl/exi_pkg.sv	2026-12-23 17:56:21.394024587 +0000
@@ -246,6 +246,7 @@
   parameter logic [7:0] REG_BIST_FAIL   = 8'h09;
   parameter logic [7:0] REG_BIST_CYCLES = 8'h0a;
   parameter logic [7:0] REG_SCRATCH     = 8'h0b;
+  parameter logic [7:0] REG_LONG_WALKS  = 8'h0c;
 
   parameter logic [31:0] EXI_ID = 32'h4558_4901;
   parameter logic [19:0] TICK_PERIOD_RESET = 20'd800;
diff -ruN a/rtl/exi_reg_block.sv b/rtl/exi_reg_block.sv
--- a/rtl/exi_reg_block.sv	2026-12-23 17:53:33.719704285 +0000
+++ b/rtl/exi_reg_block.sv	2026-12-23 17:56:34.138490917 +0000
@@ -24,6 +24,7 @@
   input  logic                   bist_fail,
   input  logic [MACROS-1:0]      bist_fail_vector,
   input  logic [31:0]            bist_cycles,
+  input  logic                   long_walk,
 
   output logic                   lookup_enable,
   output logic                   command_enable,
@@ -61,6 +62,7 @@
   logic        table_empty;
   logic        idle_seen;
   logic [15:0] wheel_time_seen;
+  logic [31:0] long_walks;
 
   logic        write_access;
   logic        seed_allowed;
@@ -257,6 +259,17 @@
     end
   end
 
+  // long-walk count, a clear wins over a count in the same cycle
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_sync_n) begin
+      long_walks <= '0;
+    end else if (write_access && (hold_addr == REG_LONG_WALKS)) begin
+      long_walks <= '0;
+    end else if (long_walk && (long_walks != 32'hffff_ffff)) begin
+      long_walks <= long_walks + 32'd1;
+    end
+  end
+
   assign lookup_enable = control[0];
   assign command_enable = control[1];
   assign timer_enable = control[2];
@@ -278,6 +291,7 @@
       REG_BIST_FAIL: read_value = {{(32 - MACROS){1'b0}}, bist_fail_vector};
       REG_BIST_CYCLES: read_value = bist_cycles;
       REG_SCRATCH: read_value = scratch;
+      REG_LONG_WALKS: read_value = long_walks;
       default: read_value = '0;
     endcase
   end
diff -ruN a/rtl/exi_top.sv b/rtl/exi_top.sv
--- a/rtl/exi_top.sv	2026-12-23 17:53:33.720020709 +0000
+++ b/rtl/exi_top.sv	2026-12-23 17:56:21.397701274 +0000
@@ -71,6 +71,7 @@
   logic [LANES-1:0]             queue_fail;
   logic [LANES-1:0][2:0]        lane_fail;
   logic                         timer_fail;
+  logic                         long_walk;
 
   logic [LANES-1:0]             disp_valid;
   dispatch_t [LANES-1:0]        disp;
@@ -123,6 +124,7 @@
     .bist_fail(bist_fail),
     .bist_fail_vector(bist_fail_vector),
     .bist_cycles(bist_cycles),
+    .long_walk(long_walk),
     .lookup_enable(lookup_enable),
     .command_enable(command_enable),
     .timer_enable(timer_enable),
@@ -150,6 +152,7 @@
     .init_done(init_done),
     .bist_mode(bist_mode),
     .idle(ingress_idle),
+    .long_walk(long_walk),
     .disp_valid(disp_valid),
     .disp(disp),
     .ctx_free(ctx_free),
