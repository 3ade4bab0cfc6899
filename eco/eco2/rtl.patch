diff --git a/rtl/wae.sv b/rtl/wae.sv
index 24e8aba..42b6c9c 100644
--- a/rtl/wae.sv
+++ b/rtl/wae.sv
@@ -133,6 +133,7 @@ module wae
   logic        brg_error;
   logic        brg_core_ready;
   logic        brg_failure;
+  logic        brg_drained;
 
   // -----------------------------------------------------------
   // Eastbound path
@@ -232,6 +233,7 @@ module wae
   // -----------------------------------------------------------
 
   logic         sts_stop;
+  logic         sts_drained;
   logic         spl_closed_none;
 
   // Stamps returned by the failure walk
@@ -503,6 +505,7 @@ module wae
     .sts_ack_valid    (sts_ack_valid),
     .sts_ack_group    (sts_ack_group),
     .sts_stop         (sts_stop),
+    .sts_drained      (sts_drained),
     .spl_closed_none  (spl_closed_none),
     .egr_drained      (egr_drained),
     .spl_release_valid (spl_release_valid),
@@ -588,7 +591,8 @@ module wae
     .brg_rdata      (brg_rdata),
     .brg_error      (brg_error),
     .brg_core_ready (brg_core_ready),
-    .brg_failure    (brg_failure)
+    .brg_failure    (brg_failure),
+    .brg_drained    (brg_drained)
   );
 
   wae_cfg_bridge u_cfg_bridge (
@@ -603,9 +607,11 @@ module wae
     .brg_error            (brg_error),
     .brg_core_ready       (brg_core_ready),
     .brg_failure          (brg_failure),
+    .brg_drained          (brg_drained),
     .core_clk             (core_clk),
     .core_reset_n         (core_reset_n),
     .sts_stop             (sts_stop),
+    .sts_drained          (sts_drained),
     .cfg_enable           (cfg_enable),
     .cfg_session          (cfg_session),
     .cfg_burst            (cfg_burst),
diff --git a/rtl/wae_cfg_bridge.sv b/rtl/wae_cfg_bridge.sv
index 8a76baf..9613cb4 100644
--- a/rtl/wae_cfg_bridge.sv
+++ b/rtl/wae_cfg_bridge.sv
@@ -17,11 +17,13 @@ module wae_cfg_bridge
   output logic        brg_error,
   output logic        brg_core_ready,
   output logic        brg_failure,
+  output logic        brg_drained,
 
   // core_clk side
   input  logic        core_clk,
   input  logic        core_reset_n,
   input  logic        sts_stop,
+  input  logic        sts_drained,
   output logic        cfg_enable,
   output logic [7:0]  cfg_session,
   output logic [23:0] cfg_burst,
@@ -66,6 +68,7 @@ module wae_cfg_bridge
   logic [31:0] result_rdata;
   logic        result_error;
   logic        failure_core;
+  logic        drained_core;
 
   logic        core_take;
   logic        core_decode;
@@ -220,12 +223,15 @@ module wae_cfg_bridge
     end
   end
 
-  // Failure level
+  // Failure and drained levels
   always_ff @(posedge core_clk) begin
-    if (!core_reset_q)
+    if (!core_reset_q) begin
       failure_core <= 1'b0;
-    else
+      drained_core <= 1'b0;
+    end else begin
       failure_core <= sts_stop;
+      drained_core <= sts_drained;
+    end
   end
 
   // ===========================================================
@@ -236,6 +242,7 @@ module wae_cfg_bridge
   logic done_q;
   logic core_ready_q;
   logic failure_q;
+  logic drained_q;
 
   always_ff @(posedge cfg_clk) begin
     if (!cfg_reset_n) begin
@@ -244,9 +251,11 @@ module wae_cfg_bridge
       done_q       <= 1'b0;
       core_ready_q <= 1'b0;
       failure_q    <= 1'b0;
+      drained_q    <= 1'b0;
     end else begin
       done_q    <= waiting && handshake_idle;
       failure_q <= failure_core;
+      drained_q <= drained_core;
 
       if (ctl_req_valid) begin
         req_level <= !req_level;
@@ -267,5 +276,6 @@ module wae_cfg_bridge
   assign brg_error      = result_error;
   assign brg_core_ready = core_ready_q;
   assign brg_failure    = failure_q;
+  assign brg_drained    = drained_q;
 
 endmodule
diff --git a/rtl/wae_control.sv b/rtl/wae_control.sv
index 5d33b2f..3bdb082 100644
--- a/rtl/wae_control.sv
+++ b/rtl/wae_control.sv
@@ -38,7 +38,8 @@ module wae_control (
   input  logic [31:0] brg_rdata,
   input  logic        brg_error,
   input  logic        brg_core_ready,
-  input  logic        brg_failure
+  input  logic        brg_failure,
+  input  logic        brg_drained
 );
 
   // ===========================================================
@@ -228,7 +229,9 @@ module wae_control (
   // ===========================================================
 
   logic        irq_failure;
+  logic        irq_drained;
   logic        irq_enable;
+  logic        irq_drained_enable;
   logic [31:0] scratch;
   logic        failure_q;
   logic        failure_rise;
@@ -240,13 +243,15 @@ module wae_control (
 
   always_ff @(posedge clk) begin
     if (!reset_q) begin
-      irq_failure <= 1'b0;
-      irq_enable  <= 1'b0;
-      failure_q   <= 1'b0;
-      irq_q       <= 1'b0;
+      irq_failure        <= 1'b0;
+      irq_drained        <= 1'b0;
+      irq_enable         <= 1'b0;
+      irq_drained_enable <= 1'b0;
+      failure_q          <= 1'b0;
+      irq_q              <= 1'b0;
     end else begin
       failure_q <= brg_failure;
-      irq_q     <= irq_failure && irq_enable;
+      irq_q     <= (irq_failure && irq_enable) || (irq_drained && irq_drained_enable);
 
       // A new failure wins over a clear in the same cycle
       if (failure_rise)
@@ -254,8 +259,16 @@ module wae_control (
       else if (local_write && (start_addr[3:2] == REG_IRQ_STATUS) && w_data[0])
         irq_failure <= 1'b0;
 
-      if (local_write && (start_addr[3:2] == REG_IRQ_ENABLE))
-        irq_enable <= w_data[0];
+      // A high drained level wins over a clear
+      if (brg_drained)
+        irq_drained <= 1'b1;
+      else if (local_write && (start_addr[3:2] == REG_IRQ_STATUS) && w_data[1])
+        irq_drained <= 1'b0;
+
+      if (local_write && (start_addr[3:2] == REG_IRQ_ENABLE)) begin
+        irq_enable         <= w_data[0];
+        irq_drained_enable <= w_data[1];
+      end
     end
   end
 
@@ -279,8 +292,8 @@ module wae_control (
   always_comb begin
     case (start_addr[3:2])
       REG_ID:         local_rdata = ID_VALUE;
-      REG_IRQ_STATUS: local_rdata = {31'b0, irq_failure};
-      REG_IRQ_ENABLE: local_rdata = {31'b0, irq_enable};
+      REG_IRQ_STATUS: local_rdata = {30'b0, irq_drained, irq_failure};
+      REG_IRQ_ENABLE: local_rdata = {30'b0, irq_drained_enable, irq_enable};
       default:        local_rdata = scratch;
     endcase
   end
diff --git a/rtl/wae_status.sv b/rtl/wae_status.sv
index 4768e4c..c539ed1 100644
--- a/rtl/wae_status.sv
+++ b/rtl/wae_status.sv
@@ -32,6 +32,7 @@ module wae_status
   output logic                  sts_ack_valid,
   output logic [GROUP_BITS-1:0] sts_ack_group,
   output logic                  sts_stop,
+  output logic                  sts_drained,
   input  logic                  spl_closed_none,
   input  logic                  egr_drained,
 
@@ -550,6 +551,10 @@ module wae_status
 
   assign sts_stop = stop_q;
 
+  // Drained as the resume checks it. stop_q is added because stop_seen_q
+  // still shows the stop in the cycle after a resume.
+  assign sts_drained = stop_q && stop_seen_q && spl_closed_none && egr_drained;
+
   // -----------------------------------------------------------
   // Counters
   // -----------------------------------------------------------
