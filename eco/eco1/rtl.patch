diff --git a/rtl/wae.sv b/rtl/wae.sv
index 2add35d..8158b16 100644
--- a/rtl/wae.sv
+++ b/rtl/wae.sv
@@ -166,7 +166,7 @@ module wae
   // FCP command fields
   logic         ing_cmd_valid;
   logic         ing_cmd_full;
-  logic         ing_cmd_last;
+  logic         ing_cmd_long;
   logic         ing_cmd_write;
   logic [31:0]  ing_cmd_dl;
 
@@ -298,7 +298,7 @@ module wae
     .ing_ids_lun    (ing_ids_lun),
     .ing_cmd_valid  (ing_cmd_valid),
     .ing_cmd_full   (ing_cmd_full),
-    .ing_cmd_last   (ing_cmd_last),
+    .ing_cmd_long   (ing_cmd_long),
     .ing_cmd_write  (ing_cmd_write),
     .ing_cmd_dl     (ing_cmd_dl),
     .cbus_valid     (cbus_valid_ingress),
@@ -316,7 +316,6 @@ module wae
     .cfg_enable       (cfg_enable),
     .cfg_session      (cfg_session),
     .cfg_burst        (cfg_burst),
-    .ing_words        (ing_words),
     .ing_bad          (ing_bad),
     .ing_hdr_valid    (ing_hdr_valid),
     .ing_hdr_last     (ing_hdr_last),
@@ -333,7 +332,7 @@ module wae
     .ing_ids_lun      (ing_ids_lun),
     .ing_cmd_valid    (ing_cmd_valid),
     .ing_cmd_full     (ing_cmd_full),
-    .ing_cmd_last     (ing_cmd_last),
+    .ing_cmd_long     (ing_cmd_long),
     .ing_cmd_write    (ing_cmd_write),
     .ing_cmd_dl       (ing_cmd_dl),
     .spl_cls_valid    (spl_cls_valid),
diff --git a/rtl/wae_ingress.sv b/rtl/wae_ingress.sv
index c5668a0..79efe3d 100644
--- a/rtl/wae_ingress.sv
+++ b/rtl/wae_ingress.sv
@@ -42,10 +42,10 @@ module wae_ingress (
   output logic [31:0]  ing_ids_param,
   output logic [13:0]  ing_ids_lun,
 
-  // FCP_CMND fields, beat 3 or a last beat 2
+  // FCP_CMND fields, at the last beat of a frame of three beats or more
   output logic         ing_cmd_valid,
   output logic         ing_cmd_full,
-  output logic         ing_cmd_last,
+  output logic         ing_cmd_long,
   output logic         ing_cmd_write,
   output logic [31:0]  ing_cmd_dl,
 
@@ -97,7 +97,7 @@ module wae_ingress (
   // -----------------------------------------------------------
 
   logic         accept;
-  logic [2:0]   beat_q;
+  logic [4:0]   beat_q;
   logic         rx_valid_q;
   logic [127:0] rx_data_q;
   logic [15:0]  rx_keep_q;
@@ -107,15 +107,15 @@ module wae_ingress (
 
   assign accept = mac_rx_tvalid & ready_q;
 
-  // Beat number within the frame, held at 4 past the command fields
+  // Beat number within the frame, held at 31 past the longest command
   always_ff @(posedge clk) begin
     if (!reset_q) begin
       beat_q <= '0;
     end else if (accept) begin
       if (mac_rx_tlast) begin
         beat_q <= '0;
-      end else if (beat_q != 3'd4) begin
-        beat_q <= beat_q + 3'd1;
+      end else if (beat_q != 5'd31) begin
+        beat_q <= beat_q + 5'd1;
       end
     end
   end
@@ -132,7 +132,7 @@ module wae_ingress (
     if (accept) begin
       rx_data_q <= mac_rx_tdata;
       rx_keep_q <= mac_rx_tkeep;
-      rx_sop_q  <= beat_q == 3'd0;
+      rx_sop_q  <= beat_q == 5'd0;
       rx_eop_q  <= mac_rx_tlast;
       rx_user_q <= mac_rx_tuser;
     end
@@ -157,8 +157,10 @@ module wae_ingress (
   logic [13:0] ids_lun_q;
   logic        cmd_valid_q;
   logic        cmd_full_q;
-  logic        cmd_last_q;
+  logic        cmd_long_q;
   logic        cmd_write_q;
+  logic        cmd_read_q;
+  logic [5:0]  cmd_cdb_words_q;
   logic [31:0] cmd_dl_q;
 
   always_ff @(posedge clk) begin
@@ -167,15 +169,15 @@ module wae_ingress (
       ids_valid_q <= 1'b0;
       cmd_valid_q <= 1'b0;
     end else begin
-      hdr_valid_q <= accept & (beat_q == 3'd0);
-      ids_valid_q <= accept & (beat_q == 3'd1);
-      cmd_valid_q <= accept & ((beat_q == 3'd3) | ((beat_q == 3'd2) & mac_rx_tlast));
+      hdr_valid_q <= accept & (beat_q == 5'd0);
+      ids_valid_q <= accept & (beat_q == 5'd1);
+      cmd_valid_q <= accept & mac_rx_tlast & (beat_q >= 5'd2);
     end
   end
 
   // Beat 0: R_CTL, D_ID, S_ID, TYPE
   always_ff @(posedge clk) begin
-    if (accept & (beat_q == 3'd0)) begin
+    if (accept & (beat_q == 5'd0)) begin
       hdr_last_q <= mac_rx_tlast;
       hdr_rctl_q <= mac_rx_tdata[7:0];
       hdr_did_q  <= {mac_rx_tdata[15:8], mac_rx_tdata[23:16], mac_rx_tdata[31:24]};
@@ -187,7 +189,7 @@ module wae_ingress (
 
   // Beat 1: OX_ID, RX_ID, PARAMETER and the first LUN level
   always_ff @(posedge clk) begin
-    if (accept & (beat_q == 3'd1)) begin
+    if (accept & (beat_q == 5'd1)) begin
       ids_last_q  <= mac_rx_tlast;
       ids_oxid_q  <= {mac_rx_tdata[7:0], mac_rx_tdata[15:8]};
       ids_rxid_q  <= {mac_rx_tdata[23:16], mac_rx_tdata[31:24]};
@@ -196,25 +198,54 @@ module wae_ingress (
     end
   end
 
-  // Beat 2: WRDATA in FCP_CNTL
+  // Beat 2: WRDATA, RDDATA and the additional CDB length in FCP_CNTL
   always_ff @(posedge clk) begin
-    if (accept & (beat_q == 3'd2)) begin
-      cmd_write_q <= mac_rx_tdata[24];
+    if (accept & (beat_q == 5'd2)) begin
+      cmd_write_q     <= mac_rx_tdata[24];
+      cmd_read_q      <= mac_rx_tdata[25];
+      cmd_cdb_words_q <= mac_rx_tdata[31:26];
     end
   end
 
-  // Beat 3, or a last beat 2
+  // Additional CDB words move FCP_DL and the CRC back, to words 13 + L and
+  // 14 + L of the frame
+  logic [6:0] dl_word;
+  logic [6:0] crc_word;
+  logic [1:0] port_words;
+
+  assign dl_word  = 7'd13 + {1'b0, cmd_cdb_words_q};
+  assign crc_word = 7'd14 + {1'b0, cmd_cdb_words_q};
+
+  always_comb begin
+    if (mac_rx_tkeep[12]) begin
+      port_words = 2'd3;
+    end else if (mac_rx_tkeep[8]) begin
+      port_words = 2'd2;
+    end else if (mac_rx_tkeep[4]) begin
+      port_words = 2'd1;
+    end else begin
+      port_words = 2'd0;
+    end
+  end
+
+  // Last beat: a command is full when the CRC ends the frame exactly and
+  // it asks for no read data
   always_ff @(posedge clk) begin
-    if (accept & ((beat_q == 3'd3) | ((beat_q == 3'd2) & mac_rx_tlast))) begin
-      cmd_full_q <= beat_q == 3'd3;
-      cmd_last_q <= mac_rx_tlast;
+    if (accept & mac_rx_tlast & (beat_q >= 5'd2)) begin
+      cmd_long_q <= beat_q >= 5'd3;
+      cmd_full_q <= (beat_q == crc_word[6:2]) & (port_words == crc_word[1:0]) & !cmd_read_q;
     end
   end
 
-  // Beat 3: FCP_DL
+  // FCP_DL
   always_ff @(posedge clk) begin
-    if (accept & (beat_q == 3'd3)) begin
-      cmd_dl_q <= {mac_rx_tdata[39:32], mac_rx_tdata[47:40], mac_rx_tdata[55:48], mac_rx_tdata[63:56]};
+    if (accept & (beat_q == dl_word[6:2])) begin
+      case (dl_word[1:0])
+        2'd0:    cmd_dl_q <= {mac_rx_tdata[7:0], mac_rx_tdata[15:8], mac_rx_tdata[23:16], mac_rx_tdata[31:24]};
+        2'd1:    cmd_dl_q <= {mac_rx_tdata[39:32], mac_rx_tdata[47:40], mac_rx_tdata[55:48], mac_rx_tdata[63:56]};
+        2'd2:    cmd_dl_q <= {mac_rx_tdata[71:64], mac_rx_tdata[79:72], mac_rx_tdata[87:80], mac_rx_tdata[95:88]};
+        default: cmd_dl_q <= {mac_rx_tdata[103:96], mac_rx_tdata[111:104], mac_rx_tdata[119:112], mac_rx_tdata[127:120]};
+      endcase
     end
   end
 
@@ -233,7 +264,7 @@ module wae_ingress (
   assign ing_ids_lun   = ids_lun_q;
   assign ing_cmd_valid = cmd_valid_q;
   assign ing_cmd_full  = cmd_full_q;
-  assign ing_cmd_last  = cmd_last_q;
+  assign ing_cmd_long  = cmd_long_q;
   assign ing_cmd_write = cmd_write_q;
   assign ing_cmd_dl    = cmd_dl_q;
 
diff --git a/rtl/wae_splitter.sv b/rtl/wae_splitter.sv
index b41914e..5f69532 100644
--- a/rtl/wae_splitter.sv
+++ b/rtl/wae_splitter.sv
@@ -12,8 +12,7 @@ module wae_splitter
   input  logic [7:0]            cfg_session,
   input  logic [23:0]           cfg_burst,
 
-  // Beat stream, read at a command's last beat
-  input  logic [1:0]            ing_words,
+  // CRC verdict, read at a command's last beat
   input  logic                  ing_bad,
 
   // Header fields from the ingress
@@ -32,7 +31,7 @@ module wae_splitter
   input  logic [13:0]           ing_ids_lun,
   input  logic                  ing_cmd_valid,
   input  logic                  ing_cmd_full,
-  input  logic                  ing_cmd_last,
+  input  logic                  ing_cmd_long,
   input  logic                  ing_cmd_write,
   input  logic [31:0]           ing_cmd_dl,
 
@@ -293,10 +292,14 @@ module wae_splitter
   // Frame kind and class trigger
   // -----------------------------------------------------------
 
-  // Each frame enters the class pipeline once: at beat 1, at beat 3 for
-  // an FCP_CMND, or at its last beat if it ends sooner. The records come
+  // Each frame enters the class pipeline once: at beat 1, or at its last
+  // beat for an FCP_CMND or a frame that ends sooner. The records come
   // from successive accepted beats, so no two frames enter in one cycle
   // and the fixed pipeline keeps them in frame order.
+  // An FCP_CMND of three beats is too short for FCP_DL and enters as another
+  // frame. It must not load the command fields, because its record comes
+  // three cycles after that of the command ahead of it, one cycle before
+  // that command's decision.
   logic       hdr_cmd_q;
   logic       hdr_data_q;
   logic       hdr_abort_q;
@@ -337,8 +340,10 @@ module wae_splitter
         trigger_kind = TRIG_ABORT;
       end
     end else if (ing_cmd_valid & hdr_cmd_q) begin
-      trigger      = 1'b1;
-      trigger_kind = TRIG_CMD;
+      trigger = 1'b1;
+      if (ing_cmd_long) begin
+        trigger_kind = TRIG_CMD;
+      end
     end
   end
 
@@ -449,10 +454,9 @@ module wae_splitter
   logic [31:0] cmd_dl_q;
   logic        cmd_write_q;
   logic        cmd_full_q;
-  logic        cmd_last_q;
 
   always_ff @(posedge clk) begin
-    if (ing_cmd_valid & hdr_cmd_q) begin
+    if (ing_cmd_valid & hdr_cmd_q & ing_cmd_long) begin
       cmd_did_q   <= ing_hdr_did;
       cmd_sid_q   <= ing_hdr_sid;
       cmd_oxid_q  <= ing_ids_oxid;
@@ -460,7 +464,6 @@ module wae_splitter
       cmd_dl_q    <= ing_cmd_dl;
       cmd_write_q <= ing_cmd_write;
       cmd_full_q  <= ing_cmd_full;
-      cmd_last_q  <= ing_cmd_last;
     end
   end
 
@@ -481,16 +484,20 @@ module wae_splitter
   logic [1:0]  s2_state_q;
   logic        s2_stamped_q;
   logic        s2_aborted_q;
+  logic        s2_closing_q;
   logic        s2_good_q;
   logic        s2_hit_q;
   logic [4:0]  s2_login_q;
   logic        s2_eligible_q;
+  logic        s2_write_q;
   logic        cmd_eligible;
+  logic        cmd_written;
 
   // The command's last beat is on the beat stream one cycle after its
-  // beat-3 record, so its CRC verdict is on ing_bad now. So is that of an
-  // ABTS, whose last beat is beat 1.
-  assign cmd_eligible = cmd_write_q & cmd_full_q & cmd_last_q & (ing_words == 2'd2) & !ing_bad;
+  // record, so its CRC verdict is on ing_bad now. So is that of an ABTS,
+  // whose last beat is beat 1.
+  assign cmd_written  = cmd_write_q & !ing_bad;
+  assign cmd_eligible = cmd_written & cmd_full_q;
 
   always_ff @(posedge clk) begin
     if (!reset_q) begin
@@ -511,10 +518,12 @@ module wae_splitter
       s2_state_q   <= ctx_state_q[s1_ctx_q];
       s2_stamped_q <= ctx_stamped_q[s1_ctx_q];
       s2_aborted_q <= ctx_aborted_q[s1_ctx_q];
+      s2_closing_q <= e2_write & (e2_ctx_q == s1_ctx_q);
       s2_good_q    <= !ing_bad;
       s2_hit_q      <= login_hit;
       s2_login_q    <= login_index;
       s2_eligible_q <= cmd_eligible;
+      s2_write_q    <= cmd_written;
     end
   end
 
@@ -555,8 +564,10 @@ module wae_splitter
   // An ABTS stays a relayed frame. One that matches an open context sets
   // its aborted flag, which needs no bypass, because the next frame that
   // reads a context is at least two beats behind and reaches stage 1 only
-  // after the write.
-  assign abort_take = s2_valid_q & (s2_kind_q == TRIG_ABORT) & data_open & s2_good_q;
+  // after the write. An event that closes the context in the cycle of the
+  // read or of the taking came first, so the ABTS is not taken then.
+  assign abort_take = s2_valid_q & (s2_kind_q == TRIG_ABORT) & data_open & s2_good_q
+                    & !s2_closing_q & !(e2_write & (e2_ctx_q == s2_ctx_q));
   assign abort_ctx  = s2_ctx_q;
 
   logic                  stamp_valid_q;
@@ -613,10 +624,10 @@ module wae_splitter
       v1_valid_q  <= ing_ids_valid & hdr_cmd_q & !ing_ids_last;
       v2_valid_q  <= v1_valid_q;
       vol_valid_q <= v2_valid_q & v2_ok;
-      if (seq_vol_valid) begin
-        held_ok_q <= 1'b1;
-      end else if (v2_valid_q) begin
+      if (v2_valid_q) begin
         held_ok_q <= 1'b0;
+      end else if (seq_vol_valid) begin
+        held_ok_q <= 1'b1;
       end
     end
   end
@@ -639,9 +650,11 @@ module wae_splitter
   assign v2_sum = {1'b0, v2_base_q} + {1'b0, v2_lun_q[8:0]};
   assign v2_ok  = v2_hit_q & (v2_lun_q[13:9] == 5'h00) & (v2_lun_q[8:0] < v2_count_q) & !v2_sum[9];
 
-  // Only commands look up volumes, so an answer belongs to the latest
-  // request. It is held until the command's decision, and the next
-  // command's lookup starts after that decision.
+  // Only command frames look up volumes. An answer is held until the
+  // command's decision, and the next command's lookup starts after that
+  // decision. An answer that meets the start of a newer lookup belongs to
+  // a command frame of three beats, which never decides, so the newer
+  // lookup wins.
   always_ff @(posedge clk) begin
     if (v2_valid_q) begin
       vol_index_q <= v2_sum[8:0];
@@ -669,6 +682,7 @@ module wae_splitter
   logic [5:0]  s3_group_q;
   logic [31:0] s3_param_q;
   logic        s3_eligible_q;
+  logic        s3_write_q;
 
   always_ff @(posedge clk) begin
     if (!reset_q) begin
@@ -687,6 +701,7 @@ module wae_splitter
       s3_group_q    <= s2_entry_group_q;
       s3_param_q    <= s2_param_q;
       s3_eligible_q <= s2_eligible_q;
+      s3_write_q    <= s2_write_q;
     end
   end
 
@@ -702,6 +717,7 @@ module wae_splitter
   logic [5:0]  s4_group_q;
   logic [31:0] s4_param_q;
   logic        s4_accel_q;
+  logic        s4_write_q;
 
   always_ff @(posedge clk) begin
     if (!reset_q) begin
@@ -720,24 +736,29 @@ module wae_splitter
       s4_group_q  <= s3_group_q;
       s4_param_q  <= s3_param_q;
       s4_accel_q  <= s3_eligible_q & cfg_enable;
+      s4_write_q  <= s3_write_q & cfg_enable;
     end
   end
 
   logic refuse_full;
   logic vol_listed;
+  logic cmd_matched;
   logic cmd_listed;
   logic cmd_refused;
   logic cmd_inactive;
   logic [23:0] dl_saturated;
 
-  // The volume answer is held from this stage's cycle at the earliest
+  // The volume answer is held from this stage's cycle at the latest
   assign vol_listed = held_ok_q & held_entry_q[33] & (held_entry_q[32:27] < 6'(GROUPS));
 
-  // A refusal that finds the framer's queue full passes on unaccelerated
-  assign cmd_listed   = s4_valid_q & (s4_kind_q == TRIG_CMD) & s4_accel_q & vol_listed;
+  // A write for a listed volume is accelerated or refused, and never leaves
+  // east unstamped. One that finds the framer's queue full is dropped
+  // without an answer.
+  assign cmd_matched  = s4_valid_q & (s4_kind_q == TRIG_CMD) & s4_write_q & vol_listed;
+  assign cmd_listed   = cmd_matched & s4_accel_q;
   assign cmd_inactive = sts_stop | !held_active_q;
   assign accept       = cmd_listed & !cmd_inactive & free_valid;
-  assign cmd_refused  = cmd_listed & !accept & !refuse_full;
+  assign cmd_refused  = cmd_matched & !accept & !refuse_full;
   assign accept_ctx   = free_index;
 
   // FCP_DL is kept to 24 bits, held at the top above 16 MB
@@ -784,7 +805,7 @@ module wae_splitter
         cls_header_q[21]          <= cmd_port_q;
         cls_header_q[40:32]       <= vol_index_q;
         cls_header_q[90:64]       <= held_entry_q[26:0];
-      end else if (cmd_refused) begin
+      end else if (cmd_matched) begin
         cls_kind_q <= CLASS_DROP;
       end else begin
         cls_kind_q <= CLASS_RELAY;
@@ -923,9 +944,9 @@ module wae_splitter
   // -----------------------------------------------------------
 
   // The write of the event ahead is bypassed. No event names a context in
-  // the cycle it is taken, so the taking needs no bypass. An ABTS taken
-  // in the cycle of the read counts as later than the event, so the
-  // aborted flag is read without one too.
+  // the cycle it is taken, so the taking needs no bypass. An ABTS taken in
+  // the cycle of the read counts as earlier than the event, because it read
+  // the context open, so the aborted flag is bypassed too.
   logic [1:0]  e1_state;
   logic        e1_sent;
   logic        e2_aborted_q;
@@ -965,7 +986,7 @@ module wae_splitter
       e2_length_q  <= e1_length_q;
       e2_state_q   <= e1_state;
       e2_sent_q    <= e1_sent;
-      e2_aborted_q <= ctx_aborted_q[e1_ctx_q];
+      e2_aborted_q <= ctx_aborted_q[e1_ctx_q] | (abort_take & (abort_ctx == e1_ctx_q));
     end
   end
 
@@ -1178,7 +1199,7 @@ module wae_splitter
     .reset_n       (reset_q),
     .cfg_burst     (cfg_burst),
     .refuse_push   (cmd_refused),
-    .refuse_status (cmd_inactive ? STATUS_CHECK : STATUS_FULL),
+    .refuse_status ((cmd_inactive | !s4_accel_q) ? STATUS_CHECK : STATUS_FULL),
     .refuse_did    (cmd_sid_q),
     .refuse_sid    (cmd_did_q),
     .refuse_oxid   (cmd_oxid_q),
