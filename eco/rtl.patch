diff --git a/rtl/top/jpb.sv b/rtl/top/jpb.sv
index c1a0bad..c2a3353 100644
--- a/rtl/top/jpb.sv
+++ b/rtl/top/jpb.sv
@@ -514,6 +514,7 @@ module jpb
   logic [LEN_BITS-1:0]               cfg_chain_threshold;
   logic [2:0]                        snapshot_select;
   logic                              request_toggle;
+  logic                              clear_request;
   logic                              ack_toggle;
   logic [31:0]                       snapshot;
 
@@ -533,6 +534,7 @@ module jpb
     .chain_threshold (cfg_chain_threshold),
     .snapshot_select (snapshot_select),
     .request_toggle  (request_toggle),
+    .clear_request   (clear_request),
     .ack_toggle      (ack_toggle),
     .snapshot        (snapshot)
   );
@@ -543,6 +545,7 @@ module jpb
     .link_reset_n        (link_reset_core_n),
     .scan_en             (scan_en),
     .request_toggle      (request_toggle),
+    .clear_request       (clear_request),
     .ack_toggle          (ack_toggle),
     .cfg_lane_enable     (cfg_lane_enable),
     .cfg_queue_threshold (cfg_queue_threshold),
diff --git a/rtl/top/jpb_reg_cfg.sv b/rtl/top/jpb_reg_cfg.sv
index 4215310..270f596 100644
--- a/rtl/top/jpb_reg_cfg.sv
+++ b/rtl/top/jpb_reg_cfg.sv
@@ -22,6 +22,7 @@ module jpb_reg_cfg
   output logic [LEN_BITS-1:0]    chain_threshold,
   output logic [2:0]             snapshot_select,
   output logic                   request_toggle,
+  output logic                   clear_request,
   input  logic                   ack_toggle,
   input  logic [31:0]            snapshot
 );
@@ -29,6 +30,7 @@ module jpb_reg_cfg
   localparam logic [11:0] LANE_ENABLE     = 12'h000;
   localparam logic [11:0] QUEUE_THRESHOLD = 12'h001;
   localparam logic [11:0] CHAIN_THRESHOLD = 12'h002;
+  localparam logic [11:0] COUNTER_CLEAR   = 12'h003;
   localparam logic [11:0] STATUS          = 12'h010;
   localparam logic [11:0] NODE_READ_COUNT = 12'h015;
 
@@ -50,6 +52,7 @@ module jpb_reg_cfg
   logic                  write_lane_enable;
   logic                  write_queue_threshold;
   logic                  write_chain_threshold;
+  logic                  write_counter_clear;
   logic                  write_config;
   logic                  start_transfer;
   logic [31:0]           local_data;
@@ -76,7 +79,9 @@ module jpb_reg_cfg
   assign write_lane_enable     = state == IDLE && req_q && we_q && addr_q == LANE_ENABLE;
   assign write_queue_threshold = state == IDLE && req_q && we_q && addr_q == QUEUE_THRESHOLD;
   assign write_chain_threshold = state == IDLE && req_q && we_q && addr_q == CHAIN_THRESHOLD;
-  assign write_config          = write_lane_enable || write_queue_threshold || write_chain_threshold;
+  assign write_counter_clear   = state == IDLE && req_q && we_q && addr_q == COUNTER_CLEAR;
+  assign write_config          = write_lane_enable || write_queue_threshold || write_chain_threshold
+                                 || write_counter_clear;
   assign start_transfer        = write_config || (state == IDLE && req_q && core_read);
 
   always_comb begin
@@ -146,6 +151,17 @@ module jpb_reg_cfg
     end
   end
 
+  // ---------------------------------------------------------------- counter clear
+  // Held with the other transfer data while the request is in flight. It is
+  // reloaded in every idle cycle, so a transfer always starts with it set
+  // for exactly a COUNTER_CLEAR write with bit 0 set.
+  always_ff @(posedge cfg_clk) begin
+    if (!link_reset_n)
+      clear_request <= 1'b0;
+    else if (state == IDLE)
+      clear_request <= write_counter_clear && wdata_q[0];
+  end
+
   // ---------------------------------------------------------------- registers
   jpb_clock_gate u_lane_enable_gate (
     .clk         (cfg_clk),
diff --git a/rtl/top/jpb_reg_core.sv b/rtl/top/jpb_reg_core.sv
index ba09f20..20006e6 100644
--- a/rtl/top/jpb_reg_core.sv
+++ b/rtl/top/jpb_reg_core.sv
@@ -11,6 +11,7 @@ module jpb_reg_core
   input  logic                         scan_en,
 
   input  logic                         request_toggle,
+  input  logic                         clear_request,
   output logic                         ack_toggle,
   input  logic [LANES-1:0]             cfg_lane_enable,
   input  logic [LEVEL_BITS-1:0]        cfg_queue_threshold,
@@ -35,6 +36,8 @@ module jpb_reg_core
 
   logic                request_sync;
   logic                capture;
+  logic                clear;
+  logic                count_reset;
   logic                shadow_clk;
   logic                snapshot_clk;
   logic [31:0]         status;
@@ -69,6 +72,11 @@ module jpb_reg_core
 
   assign capture = request_sync != ack_toggle;
 
+  // A counter clear acts in the capture cycle of its transfer, in which
+  // clear_request is held stable on the cfg_clk side.
+  assign clear       = capture && clear_request;
+  assign count_reset = !core_reset_n || clear;
+
   always_ff @(posedge core_clk) begin
     if (!link_reset_n) begin
       ack_toggle    <= 1'b0;
@@ -115,13 +123,18 @@ module jpb_reg_core
   end
 
   always_ff @(posedge core_clk) begin
-    if (!core_reset_n) begin
-      idle_q       <= '0;
+    if (!core_reset_n)
+      idle_q <= '0;
+    else
+      idle_q <= sts_idle;
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (count_reset) begin
       node_reads_q <= '0;
       steals_q     <= '0;
       noworks_q    <= '0;
     end else begin
-      idle_q       <= sts_idle;
       node_reads_q <= node_reads_sum;
       steals_q     <= steals;
       noworks_q    <= noworks;
@@ -131,13 +144,13 @@ module jpb_reg_core
   // ---------------------------------------------------------------- counters
   jpb_clock_gate u_probe_gate (
     .clk         (core_clk),
-    .enable      (probe_accepted || !core_reset_n),
+    .enable      (probe_accepted || count_reset),
     .test_enable (scan_en),
     .gated_clk   (probe_clk)
   );
 
   always_ff @(posedge probe_clk) begin
-    if (!core_reset_n)
+    if (count_reset)
       probe_count <= '0;
     else
       probe_count <= probe_count + 1'b1;
@@ -145,13 +158,13 @@ module jpb_reg_core
 
   jpb_clock_gate u_result_gate (
     .clk         (core_clk),
-    .enable      (result_sent || !core_reset_n),
+    .enable      (result_sent || count_reset),
     .test_enable (scan_en),
     .gated_clk   (result_clk)
   );
 
   always_ff @(posedge result_clk) begin
-    if (!core_reset_n)
+    if (count_reset)
       result_count <= '0;
     else
       result_count <= result_count + 1'b1;
@@ -159,13 +172,13 @@ module jpb_reg_core
 
   jpb_clock_gate u_steal_gate (
     .clk         (core_clk),
-    .enable      (steals_q != '0 || !core_reset_n),
+    .enable      (steals_q != '0 || count_reset),
     .test_enable (scan_en),
     .gated_clk   (steal_clk)
   );
 
   always_ff @(posedge steal_clk) begin
-    if (!core_reset_n)
+    if (count_reset)
       steal_count <= '0;
     else
       steal_count <= steal_count + 32'(steals_q);
@@ -173,13 +186,13 @@ module jpb_reg_core
 
   jpb_clock_gate u_nowork_gate (
     .clk         (core_clk),
-    .enable      (noworks_q != '0 || !core_reset_n),
+    .enable      (noworks_q != '0 || count_reset),
     .test_enable (scan_en),
     .gated_clk   (nowork_clk)
   );
 
   always_ff @(posedge nowork_clk) begin
-    if (!core_reset_n)
+    if (count_reset)
       nowork_count <= '0;
     else
       nowork_count <= nowork_count + 32'(noworks_q);
@@ -187,13 +200,13 @@ module jpb_reg_core
 
   jpb_clock_gate u_node_read_gate (
     .clk         (core_clk),
-    .enable      (node_reads_q != '0 || !core_reset_n),
+    .enable      (node_reads_q != '0 || count_reset),
     .test_enable (scan_en),
     .gated_clk   (node_read_clk)
   );
 
   always_ff @(posedge node_read_clk) begin
-    if (!core_reset_n)
+    if (count_reset)
       node_read_count <= '0;
     else
       node_read_count <= node_read_count + 32'(node_reads_q);
