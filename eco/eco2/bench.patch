diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-27 04:35:28.874739301 +0000
+++ b/design.json	2026-12-27 05:03:42.364825399 +0000
@@ -60,7 +60,7 @@
       "+test=traffic +seed=1",
       "+test=abort",
       "+test=errors",
-      "+test=failure",
+      "+test=failures",
       "+test=failure_offsets",
       "+test=cancel",
       "+test=contexts",
diff -ruN a/model/wae_model.sv b/model/wae_model.sv
--- a/model/wae_model.sv	2026-12-27 04:35:28.879505549 +0000
+++ b/model/wae_model.sv	2026-12-27 04:51:01.836854443 +0000
@@ -339,10 +339,14 @@
     bit [15:0] addr;
     bit [1:0]  resp;
     words_t    values;
+    bit        settled;
+    int        irq_writes;
 
     function new();
-      addr = '0;
-      resp = RESP_OKAY;
+      addr       = '0;
+      resp       = RESP_OKAY;
+      settled    = 1'b0;
+      irq_writes = 0;
     endfunction
 
     function bit accepts(bit [31:0] d, bit [1:0] r);
@@ -417,11 +421,19 @@
     int unsigned aborts;
     int          aborts_flex;
 
-    // cfg-side registers
-    bit          irq_status;
-    bit          irq_enable;
+    // cfg-side registers. A bit of irq_unsure may read either way, because
+    // its level may or may not have reached the control domain.
+    bit [1:0]    irq_status;
+    bit [1:0]    irq_unsure;
+    bit [1:0]    irq_enable;
     bit [31:0]   scratch;
 
+    // Last cycles in which the failure level may still be on its way, and in
+    // which the drained level may still be high after a core reset
+    int          failure_seen_by;
+    int          drained_fall_by;
+    int          irq_writes;
+
     // Simple registers whose last write may or may not have landed
     bit [31:0]   alt_value[int];
 
@@ -432,7 +444,10 @@
     relay_frame  relay_q[$];
 
     function new();
-      serial = 0;
+      serial          = 0;
+      now             = 0;
+      failure_seen_by = -1000000;
+      irq_writes      = 0;
       for (int v = 0; v < VOLUMES; v++) begin
         volume[v]       = '0;
         volume_known[v] = 1'b0;
@@ -469,6 +484,7 @@
       end
       stopped   = 1'b0;
       stop_time = -1000000;
+      drained_fall_by = now + 16;
       walk_busy = 1'b0;
       walk_pending.delete();
       walk_due        = 0;
@@ -500,6 +516,7 @@
 
     function void reset_cfg();
       irq_status = '0;
+      irq_unsure = '0;
       irq_enable = '0;
       scratch    = '0;
       if (alt_value.exists(16'h0004))
@@ -510,6 +527,13 @@
         alt_value.delete(16'h000C);
     endfunction
 
+    // A cfg reset that ends while the engine is stopped sets the failure bit
+    // again, and the drained bit where the engine has drained
+    function void cfg_reset_end();
+      if (stopped)
+        irq_unsure = 2'b11;
+    endfunction
+
     // ---------------------------------------------------------
     // Helpers
     // ---------------------------------------------------------
@@ -555,6 +579,36 @@
       return closed_count() == 0 && !walk_busy && walk_pending.size() == 0 && !egress_busy;
     endfunction
 
+    // The failure level may not have reached IRQ_STATUS yet
+    function bit failure_moving();
+      return now <= failure_seen_by;
+    endfunction
+
+    // The drained level may be high in the control domain
+    function bit drained_possible();
+      return stopped || now <= drained_fall_by;
+    endfunction
+
+    // The values that each IRQ_STATUS bit may read now
+    function void irq_bits(output bit [1:0] may_set, output bit [1:0] may_clear);
+      may_set[0]   = irq_status[0] || irq_unsure[0];
+      may_clear[0] = !irq_status[0] || irq_unsure[0] || failure_moving();
+      may_set[1]   = irq_status[1] || irq_unsure[1] || drained_possible();
+      may_clear[1] = !irq_status[1] || irq_unsure[1];
+    endfunction
+
+    // cfg_irq as the bits and enables allow it
+    function bit irq_accepts(logic line);
+      bit [1:0] may_set;
+      bit [1:0] may_clear;
+      irq_bits(may_set, may_clear);
+      if (line === 1'b1)
+        return (may_set & irq_enable) != 2'b00;
+      if (line === 1'b0)
+        return (~may_clear & irq_enable) == 2'b00;
+      return 1'b0;
+    endfunction
+
     function void drop_live(exchange ex);
       for (int i = live.size() - 1; i >= 0; i--)
         if (live[i] == ex)
@@ -974,8 +1028,12 @@
     function void stop(int t);
       exchange ex;
       exchange walk[$];
-      if (!stopped)
-        irq_status = 1'b1;
+      if (!stopped) begin
+        irq_status[0]   = 1'b1;
+        failure_seen_by = t + 12;
+      end
+      if (!irq_status[1])
+        irq_unsure[1] = 1'b1;
       stopped   = 1'b1;
       stop_time = t;
       walk_busy = 1'b1;
@@ -1115,7 +1173,7 @@
     function bit simple_value(bit [15:0] a, output bit [31:0] v);
       int i;
       v = '0;
-      if (a == 16'h0008) begin v = {31'h0, irq_enable}; return 1'b1; end
+      if (a == 16'h0008) begin v = {30'h0, irq_enable}; return 1'b1; end
       if (a == 16'h000C) begin v = scratch; return 1'b1; end
       if (a == 16'h0100) begin v = {31'h0, enable}; return 1'b1; end
       if (a == 16'h0104) begin v = {24'h0, session}; return 1'b1; end
@@ -1134,7 +1192,7 @@
 
     function void simple_set(bit [15:0] a, bit [31:0] d);
       int i;
-      if (a == 16'h0008) irq_enable = d[0];
+      if (a == 16'h0008) irq_enable = d[1:0];
       if (a == 16'h000C) scratch = d;
       if (a == 16'h0100) enable = d[0];
       if (a == 16'h0104) session = d[7:0];
@@ -1166,8 +1224,18 @@
           alt_value.delete(a);
         return RESP_OKAY;
       end
+      // A write arrives after the response of the one before, so a resume
+      // written earlier has already cleared the drained level
       if (a == 16'h0004) begin
-        irq_status = irq_status & !d[0];
+        irq_writes++;
+        if (d[0]) begin
+          irq_status[0] = 1'b0;
+          irq_unsure[0] = failure_moving();
+        end
+        if (d[1]) begin
+          irq_status[1] = 1'b0;
+          irq_unsure[1] = stopped || now <= drained_fall_by;
+        end
         return RESP_OKAY;
       end
       // A resume is ignored while a context is closed or the egress still holds work from before the stop
@@ -1231,6 +1299,8 @@
     function read_expect reg_read(bit [15:0] a);
       read_expect e;
       bit [31:0]  v;
+      bit [1:0]   may_set;
+      bit [1:0]   may_clear;
       int         g;
       e      = new();
       e.addr = a;
@@ -1242,7 +1312,14 @@
       end
       case (a)
         16'h0000: e.values.push_back(32'h57414501);
-        16'h0004: e.values.push_back({31'h0, irq_status});
+        16'h0004: begin
+          irq_bits(may_set, may_clear);
+          for (int v = 0; v < 4; v++)
+            if ((v[0] ? may_set[0] : may_clear[0]) && (v[1] ? may_set[1] : may_clear[1]))
+              e.values.push_back(32'(v));
+          e.settled    = !drained_possible();
+          e.irq_writes = irq_writes;
+        end
         16'h0200: begin
           e.values.push_back({30'h0, closed_count() != 0, stopped});
           if (resume_maybe)
@@ -1302,8 +1379,19 @@
     endfunction
 
     // A read returned this: narrow what the model did not know
-    function void read_seen(bit [15:0] a, bit [31:0] d);
+    function void read_seen(bit [15:0] a, bit [31:0] d, read_expect e = null);
       int g;
+      // Only where no clear arrived while the read was in flight
+      if (a == 16'h0004 && e != null && e.irq_writes == irq_writes) begin
+        if (d[0] || !failure_moving()) begin
+          irq_status[0] = d[0];
+          irq_unsure[0] = 1'b0;
+        end
+        if (d[1] || (e.settled && !drained_possible())) begin
+          irq_status[1] = d[1];
+          irq_unsure[1] = 1'b0;
+        end
+      end
       if (alt_value.exists(a)) begin
         simple_set(a, d);
         alt_value.delete(a);
diff -ruN a/tb/run_bench.sh b/tb/run_bench.sh
--- a/tb/run_bench.sh	2026-12-27 04:35:28.893430189 +0000
+++ b/tb/run_bench.sh	2026-12-27 05:03:42.363033814 +0000
@@ -15,6 +15,7 @@
 test=traffic,seed=2
 test=errors
 test=failure
+test=drained
 test=failure_offsets
 test=cancel
 test=contexts
diff -ruN a/tb/wae_bench.sv b/tb/wae_bench.sv
--- a/tb/wae_bench.sv	2026-12-27 04:35:28.893430189 +0000
+++ b/tb/wae_bench.sv	2026-12-27 05:13:23.258678800 +0000
@@ -13,6 +13,10 @@
   bit    probes_bound = 1'b0;
   string probe_reports[$];
 
+  // Time of the last core_clk edge after which the probes saw the engine
+  // become drained
+  realtime probe_drained_at = -1.0;
+
   class bench;
 
     // ---------------------------------------------------------
@@ -107,6 +111,9 @@
     bit          finished = 1'b0;
     bit          last_cfg_edge = 1'b0;
     bit          phase_known = 1'b0;
+    int          cfg_edge_seen = 0;
+    int          irq_rose = -1;
+    int          irq_fell = -1;
 
     // Outputs as seen in the cycle before
     logic         p_phase;
@@ -861,7 +868,7 @@
             miss($sformatf("axi: read %04h gave resp %0d data %08h, expected %s",
                            op.addr, p_cfg_rresp, p_cfg_rdata, op.expect_read.show()));
           else
-            model.read_seen(op.addr, p_cfg_rdata);
+            model.read_seen(op.addr, p_cfg_rdata, op.expect_read);
           ax_rd = null;
         end
       end
@@ -1039,6 +1046,11 @@
           miss("a control interface ready or valid is high during the cfg reset");
       end
 
+      if (cfg_irq === 1'b1 && p_cfg_irq !== 1'b1)
+        irq_rose = cyc;
+      if (cfg_irq !== 1'b1 && p_cfg_irq === 1'b1)
+        irq_fell = cyc;
+
       p_phase         = core_cfg_phase;
       p_mac_rx_tready = mac_rx_tready;
       p_mac_tx_tdata  = mac_tx_tdata;
@@ -1205,6 +1217,8 @@
       if (!finished) begin
         cyc++;
         last_cfg_edge = (p_phase === 1'b1);
+        if (last_cfg_edge)
+          cfg_edge_seen = cyc;
         if (cfg_in_reset && last_cfg_edge)
           cfg_edges_in_reset++;
         if (started) begin
@@ -1658,9 +1672,9 @@
       rd_check(16'h0004);
       rd_check(16'h0008);
       cycles(8);
-      if (cfg_irq !== (model.irq_status & model.irq_enable))
-        miss($sformatf("cfg_irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", cfg_irq, model.irq_status,
-                       model.irq_enable));
+      if (!model.irq_accepts(cfg_irq))
+        miss($sformatf("cfg_irq is %b with IRQ_STATUS %b (unsure %b) and IRQ_ENABLE %b", cfg_irq, model.irq_status,
+                       model.irq_unsure, model.irq_enable));
     endtask
 
     // Registers that only settle when the engine is idle
@@ -1686,8 +1700,9 @@
       rd_check(16'h0108);
       rd(16'h0008, d);
       cycles(8);
-      if (cfg_irq !== (model.irq_status & model.irq_enable))
-        miss($sformatf("cfg_irq is %b with IRQ_STATUS %b and IRQ_ENABLE %b", cfg_irq, model.irq_status, model.irq_enable));
+      if (!model.irq_accepts(cfg_irq))
+        miss($sformatf("cfg_irq is %b with IRQ_STATUS %b (unsure %b) and IRQ_ENABLE %b", cfg_irq, model.irq_status,
+                       model.irq_unsure, model.irq_enable));
     endtask
 
     // -----------------------------------------------------------
@@ -1786,6 +1801,7 @@
         cfg_edge_wait();
       cfg_rst_n    = 1'b1;
       cfg_in_reset = 1'b0;
+      model.cfg_reset_end();
       release_access(op);
     endtask
 
@@ -1795,6 +1811,7 @@
       cycles(length);
       cfg_rst_n    = 1'b1;
       cfg_in_reset = 1'b0;
+      model.cfg_reset_end();
       release_access(op);
     endtask
 
@@ -1815,6 +1832,7 @@
       cfg_in_reset     = 1'b0;
       both_in_reset    = 1'b0;
       both_end_cyc     = cyc;
+      model.cfg_reset_end();
       release_access(op);
     endtask
 
@@ -5009,6 +5027,7 @@
       if (cfg) begin
         cfg_rst_n    = 1'b1;
         cfg_in_reset = 1'b0;
+        model.cfg_reset_end();
       end
       if (both_in_reset) begin
         both_in_reset = 1'b0;
@@ -5705,6 +5724,554 @@
     endtask
 
     // -----------------------------------------------------------
+    // Drained interrupt
+    // -----------------------------------------------------------
+
+    // Cycles from a FAILED status to cfg_irq, first seen with nothing else open
+    int          failure_cycles = -1;
+    int          drain_cycles = -1;
+    bit [7:0]    drained_session = 8'h40;
+
+    // First cfg_clk edge after core_clk edge n
+    function int cfg_edge_after(int n);
+      return ((n + 1 - cfg_edge_seen) % 2 == 0) ? n + 1 : n + 2;
+    endfunction
+
+    // core_clk edge at a time that the probes gave
+    function int edge_at(realtime t);
+      return cyc - $rtoi(($realtime - period_ns / 2.0 - t) / period_ns + 0.5);
+    endfunction
+
+    // Login 0, volume 0 and group 0, with a new session
+    task configure_one();
+      bit [33:0] e;
+      e = volume_entry(lg_base[0]);
+      drained_session++;
+      wr(16'h1004, {8'h0, lg_target[0]});
+      wr(16'h1008, {7'h0, 9'(lg_count[0]), 7'h0, 9'(lg_base[0])});
+      wr(16'h1000, {lg_valid[0], 6'h0, lg_port[0], lg_host[0]});
+      wr(16'h4004, {30'h0, e[33:32]});
+      wr(16'h4000, e[31:0]);
+      wr(16'h2004, group_start[0][63:32]);
+      wr(16'h2000, group_start[0][31:0]);
+      wr(16'h2008, 32'h1);
+      wr(16'h0108, 32'h0001_0000);
+      wr(16'h0104, {24'h0, drained_session});
+      wr(16'h0100, 32'h1);
+      remote.first_burst = 24'h010000;
+    endtask
+
+    // A write whose status the remote keeps, then a FAILED status for it
+    // taken at a cfg_clk edge, so that every drain lies at the same cycle and
+    // cfg_clk phase from it. Nothing else is open, so the engine drains when
+    // the walk ends.
+    task fail_alone(output int t);
+      host_exchange w;
+      wan_item      s;
+      int           t0;
+      remote.hold_status = 1'b1;
+      w = write_to(0, 0, 512);
+      wait_held(1, 4000);
+      remote.held.delete();
+      remote.hold_status = 1'b0;
+      settle(4000, 1'b0, "opening a write before a failure");
+      cfg_edge_wait();
+      t0 = cyc;
+      s = status_now(w.rxid, STATUS_FAILED);
+      s.not_before = t0 + 1;
+      remote.queue.push_front(s);
+      while (s.t_sent < 0 && cyc - t0 < 100)
+        @(cycle_done);
+      if (s.t_sent != t0 + 2)
+        miss($sformatf("drained: the bench drove the failure status in cycle %0d, not %0d", s.t_sent, t0 + 2));
+      t = s.t_sent;
+      w.abandoned = 1'b1;
+    endtask
+
+    task irq_expect(bit [1:0] bits, string what);
+      bit [31:0] d;
+      rd(16'h0004, d);
+      if (d !== {30'h0, bits})
+        miss($sformatf("drained: IRQ_STATUS reads %0h %s, expected %0h", d, what, bits));
+    endtask
+
+    task enable_expect(bit [1:0] bits, string what);
+      bit [31:0] d;
+      rd(16'h0008, d);
+      if (d !== {30'h0, bits})
+        miss($sformatf("drained: IRQ_ENABLE reads %0h %s, expected %0h", d, what, bits));
+    endtask
+
+    task engine_expect(bit [1:0] bits, string what);
+      bit [31:0] d;
+      rd(16'h0200, d);
+      if (d !== {30'h0, bits})
+        miss($sformatf("drained: ENGINE reads %0h %s, expected %0h", d, what, bits));
+    endtask
+
+    // cfg_irq steady for n cycles
+    task irq_hold(bit level, int n, string what);
+      repeat (n) begin
+        @(cycle_done);
+        if (cfg_irq !== level) begin
+          miss($sformatf("drained: cfg_irq is %b %s", cfg_irq, what));
+          return;
+        end
+      end
+    endtask
+
+    // cfg_irq after a register write
+    task irq_settles(bit level, string what);
+      cycles(6);
+      irq_hold(level, 20, what);
+    endtask
+
+    // Rise of cfg_irq
+    task wait_irq(int limit, string what, output int rose);
+      int t0;
+      t0   = cyc;
+      rose = -1;
+      while (cfg_irq !== 1'b1 && cyc - t0 < limit)
+        @(cycle_done);
+      if (cfg_irq === 1'b1)
+        rose = irq_rose;
+      else
+        miss($sformatf("drained: cfg_irq did not rise %s", what));
+    endtask
+
+    // IRQ_STATUS read back to back until the drained bit shows. With ordered
+    // set, the drained bit must not show without the failure bit of its stop.
+    task poll_drained(int limit, bit ordered, string what);
+      bit [31:0] d;
+      int        t0;
+      t0 = cyc;
+      do begin
+        rd(16'h0004, d);
+        if (ordered && d[1] && !d[0])
+          miss($sformatf("drained: IRQ_STATUS reads %0h %s, the drained bit before the failure bit", d, what));
+      end while (!d[1] && cyc - t0 < limit);
+      if (!d[1])
+        miss($sformatf("drained: the drained bit did not set %s", what));
+    endtask
+
+    // With the probes bound, cfg_irq of the drained bit alone must rise at
+    // the third cfg_clk edge after edge d+1, one after the bit. Without them
+    // the bench can only compare the count from the failure status with the
+    // first one seen, which holds while the engine is idle at each failure.
+    function void check_drain_rise(int t, int rose, string what);
+      int expected;
+      if (probes_bound) begin
+        expected = cfg_edge_after(edge_at(probe_drained_at) + 1) + 4;
+        if (rose != expected)
+          miss($sformatf("drained: cfg_irq rose in cycle %0d %s, expected %0d from the drain after edge %0d",
+                         rose, what, expected, edge_at(probe_drained_at)));
+      end
+      if (drain_cycles < 0) begin
+        drain_cycles = rose - t;
+        $display("bench: cfg_irq of the drained bit rises %0d cycles after the failure status", drain_cycles);
+      end
+      else if (rose - t != drain_cycles)
+        miss($sformatf("drained: cfg_irq rose %0d cycles after the failure status %s, %0d before", rose - t, what,
+                       drain_cycles));
+    endfunction
+
+    // Group 0 active from the remote's next number
+    task reactivate();
+      bit [63:0] n;
+      rd_check(16'h2000);
+      rd_check(16'h2008);
+      rd_check(16'h200C);
+      if (remote.has_number[0])
+        n = remote.last_number[0] + 64'd1;
+      else
+        n = model.next[0];
+      wr(16'h2004, n[63:32]);
+      wr(16'h2000, n[31:0]);
+      wr(16'h2008, 32'h1);
+    endtask
+
+    // A single resume, taken once the drained bit is set
+    task resume_once();
+      engine_expect(2'b01, "with the drained bit set");
+      wr(16'h0200, 32'h1);
+      engine_expect(2'b00, "after one resume written with the drained bit set");
+    endtask
+
+    // Resume, and a clear of the drained bit in the first cycle after the
+    // resume's response, which must hold
+    task resume_clear(bit failure_bit);
+      axi_op resume_op;
+      axi_op clear_op;
+      engine_expect(2'b01, "with the drained bit set");
+      resume_op = axi_now(1'b1, 16'h0200, 32'h1);
+      clear_op  = axi_now(1'b1, 16'h0004, 32'h2);
+      ax_q.push_back(resume_op);
+      ax_q.push_back(clear_op);
+      axi_finish(clear_op);
+      if (clear_op.t_arrive != resume_op.t_done + 2)
+        miss($sformatf("drained: the bench wrote the clear in cycle %0d, the resume's response came in %0d",
+                       clear_op.t_arrive, resume_op.t_done));
+      engine_expect(2'b00, "after the resume");
+      irq_expect({1'b0, failure_bit}, "after a clear written once the resume was answered");
+      cycles(100);
+      irq_expect({1'b0, failure_bit}, "100 cycles after a clear written once the resume was answered");
+    endtask
+
+    task test_drained();
+      int        t;
+      int        rose;
+      int        t0;
+      int        start;
+      int        level_edge;
+      int        fell_before;
+      int        window_lo;
+      int        window_hi;
+      int        set_edge;
+      int        release_edge;
+      bit        expect_set;
+      bit [31:0] d;
+      string     outcomes;
+      axi_op     op;
+      axi_op     first;
+      host_exchange open_write;
+      host_exchange closed_write;
+      use_groups(1);
+      credit_window = 64;
+
+      // Bits and enables running
+      wr(16'h0004, 32'hFFFF_FFFF);
+      irq_expect(2'b00, "after a clear of every bit with the engine running");
+      wr(16'h0008, 32'hFFFF_FFFF);
+      enable_expect(2'b11, "after a write of all ones");
+      irq_settles(1'b0, "with both enables and no bit set");
+      wr(16'h0008, 32'h0);
+      enable_expect(2'b00, "after a write of zero");
+      configure_one();
+
+      // Failure bit alone. No cycle is given for it, so only a bound is
+      // checked, and the drained bit must not come first.
+      wr(16'h0008, 32'h1);
+      fail_alone(t);
+      wait_irq(40, "for the failure bit", rose);
+      failure_cycles = rose - t;
+      $display("bench: cfg_irq of the failure bit rises %0d cycles after the failure status", failure_cycles);
+      if (failure_cycles < 4 || failure_cycles > 16)
+        miss($sformatf("drained: cfg_irq rose %0d cycles after the failure status", failure_cycles));
+      poll_drained(4000, 1'b1, "after a failure with nothing open");
+      if (irq_fell > rose)
+        miss("drained: cfg_irq fell with the failure bit set and enabled");
+
+      // Clear and mask while drained
+      irq_expect(2'b11, "once drained");
+      wr(16'h0004, 32'h2);
+      irq_expect(2'b11, "after a clear of the drained bit while drained");
+      wr(16'h0008, 32'h2);
+      irq_settles(1'b1, "with the drained bit set and enabled");
+      wr(16'h0004, 32'h1);
+      irq_expect(2'b10, "after a clear of the failure bit while stopped");
+      irq_settles(1'b1, "with the drained bit set and enabled");
+      wr(16'h0008, 32'h1);
+      irq_settles(1'b0, "with only the clear failure bit enabled");
+      wr(16'h0008, 32'h0);
+      irq_settles(1'b0, "with no enable");
+      wr(16'h0004, 32'h3);
+      irq_expect(2'b10, "after a clear of both bits while drained");
+      wr(16'h0008, 32'h3);
+      irq_settles(1'b1, "with the drained bit set and both enabled");
+      resume_clear(1'b0);
+      irq_settles(1'b0, "after the drained bit was cleared");
+      reactivate();
+
+      // Drained bit alone
+      wr(16'h0008, 32'h2);
+      fail_alone(t);
+      wait_irq(4000, "for the drained bit", rose);
+      check_drain_rise(t, rose, "for the drained bit alone");
+      if (rose - t < failure_cycles)
+        miss("drained: the drained bit came ahead of the failure bit");
+      irq_expect(2'b11, "once drained");
+      resume_once();
+      irq_expect(2'b11, "after a resume");
+      irq_hold(1'b1, 60, "after a resume with the drained bit set and enabled");
+      wr(16'h0004, 32'h1);
+      irq_expect(2'b10, "after a clear of the failure bit");
+      irq_settles(1'b1, "with the drained bit set and enabled");
+      wr(16'h0004, 32'h2);
+      irq_expect(2'b00, "after a clear of the drained bit once resumed");
+      irq_settles(1'b0, "after both bits were cleared");
+      reactivate();
+
+      // Both bits, the drained one left set
+      wr(16'h0008, 32'h3);
+      fail_alone(t);
+      wait_irq(40, "for both bits", rose);
+      if (rose - t != failure_cycles)
+        miss($sformatf("drained: cfg_irq rose %0d cycles after the failure status with both enabled, %0d with the failure bit",
+                       rose - t, failure_cycles));
+      poll_drained(4000, 1'b1, "with both enabled");
+      if (irq_fell > rose)
+        miss("drained: cfg_irq fell with both bits enabled");
+      wr(16'h0004, 32'h1);
+      irq_expect(2'b10, "after a clear of the failure bit");
+      resume_once();
+      irq_expect(2'b10, "after a resume");
+      reactivate();
+
+      // Failure with the drained bit set and a context closed. Software
+      // clears both bits on the failure interrupt, waits for the drained
+      // bit, resumes and clears the drained bit after the resume's response.
+      wr(16'h0008, 32'h1);
+      irq_settles(1'b0, "with the drained bit set and only the failure bit enabled");
+      remote.hold_status = 1'b1;
+      open_write   = write_to(0, 0, 512);
+      closed_write = write_to(0, 0, 512);
+      wait_held(2, 4000);
+      for (int i = remote.held.size() - 1; i >= 0; i--)
+        if (remote.held[i].ctx == open_write.rxid)
+          remote.held.delete(i);
+      settle(4000, 1'b0, "opening two writes before a failure");
+      remote.queue.push_front(status_now(open_write.rxid, STATUS_FAILED));
+      wait_irq(100, "for a failure with the drained bit still set", rose);
+      open_write.abandoned   = 1'b1;
+      closed_write.abandoned = 1'b1;
+      irq_expect(2'b11, "at a failure with the drained bit still set");
+      wr(16'h0004, 32'h3);
+      irq_expect(2'b00, "after a clear of both bits at the failure interrupt");
+      wr(16'h0008, 32'h2);
+      t0 = cyc;
+      while (cyc - t0 < 2000) begin
+        rd(16'h0200, d);
+        if (d[1:0] != 2'b11)
+          miss($sformatf("drained: ENGINE reads %0h while a cancel waits for its status", d));
+        irq_expect(2'b00, "while a context is closed");
+        cycles(40);
+      end
+      remote.hold_status = 1'b0;
+      remote.release_held(-1, cyc);
+      wait_irq(4000, "once the closed context was freed", rose);
+      if (probes_bound && rose != cfg_edge_after(edge_at(probe_drained_at) + 1) + 4)
+        miss($sformatf("drained: cfg_irq rose in cycle %0d once the closed context was freed, expected %0d", rose,
+                       cfg_edge_after(edge_at(probe_drained_at) + 1) + 4));
+      irq_expect(2'b10, "once the closed context was freed");
+      engine_expect(2'b01, "with the drained bit set");
+      wr(16'h0200, 32'h1);
+      wr(16'h0004, 32'h2);
+      irq_expect(2'b00, "after the resume and a clear of the drained bit");
+      irq_settles(1'b0, "after the resume and a clear of the drained bit");
+      irq_expect(2'b00, "after the resume and a clear of the drained bit");
+      engine_expect(2'b00, "after the resume");
+      reactivate();
+
+      // Clears near the setting edge. Setting wins, so cfg_irq rises on time
+      // and stays up. The interface does not say how long after its handshake
+      // the slave takes a write, so the handshakes run from six cycles before
+      // the setting edge to four after it, and one of them is taken there.
+      wr(16'h0008, 32'h2);
+      outcomes = "";
+      for (int offset = -6; offset <= 4; offset += 2) begin
+        fail_alone(t);
+        set_edge = t + drain_cycles - 2;
+        while (cyc < set_edge + offset - 2)
+          @(cycle_done);
+        if (!last_cfg_edge)
+          miss("drained: the bench is off the cfg_clk phase of its first failure");
+        op = axi_now(1'b1, 16'h0004, 32'h2);
+        release_access(op);
+        wait_irq(4000, "for a drained bit cleared as it sets", rose);
+        axi_finish(op);
+        if (op.t_arrive != set_edge + offset)
+          miss($sformatf("drained: the bench wrote the clear in cycle %0d, not %0d", op.t_arrive, set_edge + offset));
+        check_drain_rise(t, rose, $sformatf("with a clear %0d cycles from the setting edge", offset));
+        irq_hold(1'b1, 40, "after a clear of the drained bit near its setting edge");
+        if (irq_fell > rose)
+          miss($sformatf("drained: cfg_irq fell in cycle %0d after a clear %0d cycles from the setting edge", irq_fell,
+                         offset));
+        irq_expect(2'b11, "after a clear of the drained bit near its setting edge");
+        outcomes = {outcomes, (rose - t == drain_cycles && irq_fell < rose) ? "S" : "C"};
+        if (offset < 4) begin
+          resume_clear(1'b1);
+          wr(16'h0004, 32'h1);
+          irq_settles(1'b0, "after a resume and a clear of both bits");
+        end
+        else begin
+          wr(16'h0004, 32'h1);
+          resume_once();
+        end
+        reactivate();
+      end
+      $display("bench sweep: drained_clear_-6_to_4 %s", outcomes);
+
+      // Failure with the drained bit set, nothing else open
+      wr(16'h0008, 32'h1);
+      irq_settles(1'b0, "with the drained bit set and only the failure bit enabled");
+      fail_alone(t);
+      wait_irq(40, "for a failure with the drained bit still set", rose);
+      irq_expect(2'b11, "at a failure with the drained bit still set");
+      wr(16'h0004, 32'h3);
+      irq_expect(2'b00, "after a clear of both bits at the failure interrupt");
+      wr(16'h0008, 32'h2);
+      wait_irq(4000, "for the drained bit after a clear at the failure interrupt", rose);
+      check_drain_rise(t, rose, "after a clear at the failure interrupt");
+      irq_expect(2'b10, "once drained");
+      engine_expect(2'b01, "with the drained bit set");
+      wr(16'h0200, 32'h1);
+      wr(16'h0004, 32'h2);
+      irq_expect(2'b00, "after the resume and a clear of the drained bit");
+      irq_settles(1'b0, "after the resume and a clear of the drained bit");
+      irq_expect(2'b00, "after the resume and a clear of the drained bit");
+      engine_expect(2'b00, "after the resume");
+      reactivate();
+
+      // Core reset across the level's crossing. The reset clears ENGINE.stop
+      // and the registered level together at edge a+2, where a is the first
+      // edge that samples it, so the bit must set exactly where the first
+      // cfg_clk edge after d+1 is a+2 or earlier.
+      outcomes = "";
+      for (int offset = -4; offset <= 3; offset++) begin
+        wr(16'h0008, 32'h2);
+        fail_alone(t);
+        start = t + drain_cycles - 4 - 3 + offset - 1;
+        while (cyc < start)
+          @(cycle_done);
+        first = axi_now(1'b0, 16'h0004, 32'h0);
+        core_reset(core_reset_least, first);
+        axi_finish(first);
+        cycles(20);
+        if (probes_bound && edge_at(probe_drained_at) > t)
+          level_edge = cfg_edge_after(edge_at(probe_drained_at) + 1);
+        else
+          level_edge = t + drain_cycles - 4;
+        expect_set = level_edge <= start + 1 + 2;
+        if (first.rdata !== {30'h0, expect_set, 1'b1})
+          miss($sformatf("drained: IRQ_STATUS reads %0h after a core reset taken at edge %0d, with the level at the cfg_clk edge %0d, expected %0h",
+                         first.rdata, start + 1, level_edge, {expect_set, 1'b1}));
+        if (expect_set && (irq_rose != level_edge + 4 || cfg_irq !== 1'b1))
+          miss($sformatf("drained: cfg_irq rose in cycle %0d with a core reset %0d cycles from the drain, expected %0d",
+                         irq_rose, offset, level_edge + 4));
+        if (!expect_set && (irq_rose > t || cfg_irq !== 1'b0))
+          miss($sformatf("drained: cfg_irq rose in cycle %0d with a core reset %0d cycles ahead of the drain",
+                         irq_rose, offset));
+        outcomes = {outcomes, first.rdata[1] ? "1" : "0"};
+        enable_expect(2'b10, "after a core reset");
+        links_up();
+        settle(4000, 1'b0, "after a core reset");
+        engine_expect(2'b00, "after a core reset");
+        irq_expect({expect_set, 1'b1}, "after a core reset");
+        wr(16'h0004, 32'h3);
+        irq_expect(2'b00, "after a clear once the core reset ended");
+        irq_settles(1'b0, "after a clear once the core reset ended");
+        configure_one();
+      end
+      $display("bench sweep: drained_core_reset_-4_to_3 %s", outcomes);
+
+      // cfg reset across the level's crossing. The bits set again at the
+      // second cfg_clk edge after the control domain leaves reset where the
+      // engine was drained by then, and otherwise as usual. A read returns
+      // them as they stand after some edge from its address handshake to the
+      // edge before its data, so only the ends of that window are checked.
+      outcomes = "";
+      for (int offset = 0; offset < 10; offset++) begin
+        wr(16'h0008, 32'h3);
+        fail_alone(t);
+        start = t + drain_cycles - 4 - 16 + 2 * offset + offset % 2;
+        while (cyc < start)
+          @(cycle_done);
+        first = axi_now(1'b0, 16'h0004, 32'h0);
+        cfg_reset_for(cfg_reset_least, first);
+        release_edge = cfg_edge_after(cyc);
+        axi_finish(first);
+        if (probes_bound && edge_at(probe_drained_at) > t)
+          level_edge = cfg_edge_after(edge_at(probe_drained_at) + 1);
+        else
+          level_edge = t + drain_cycles - 4;
+        set_edge  = (level_edge <= release_edge + 2) ? release_edge + 4 : level_edge + 2;
+        window_lo = first.t_arrive;
+        window_hi = first.t_done - 4;
+        if (set_edge <= window_lo && first.rdata[1] !== 1'b1 || set_edge > window_hi && first.rdata[1] !== 1'b0)
+          miss($sformatf("drained: IRQ_STATUS reads %0h after a cfg reset that ended in cycle %0d, the drained bit setting in %0d",
+                         first.rdata, release_edge, set_edge));
+        if (level_edge <= release_edge + 2 && first.rdata[0] !== 1'b1)
+          miss($sformatf("drained: IRQ_STATUS reads %0h after a cfg reset that ended drained", first.rdata));
+        outcomes = {outcomes, $sformatf("%0d", first.rdata[1:0])};
+        irq_hold(1'b0, 20, "after a cfg reset");
+        enable_expect(2'b00, "after a cfg reset");
+        poll_drained(4000, 1'b0, "after a cfg reset while stopped");
+        wr(16'h0008, 32'h3);
+        irq_settles(1'b1, "with both bits set again after a cfg reset");
+        wr(16'h0004, 32'h1);
+        resume_clear(1'b0);
+        irq_settles(1'b0, "after a resume and a clear of both bits");
+        reactivate();
+      end
+      $display("bench sweep: drained_cfg_reset_-16_to_3 %s", outcomes);
+
+      // Both resets across the level's crossing
+      for (int offset = 0; offset < 5; offset++) begin
+        wr(16'h0008, 32'h3);
+        fail_alone(t);
+        start = t + drain_cycles - 4 - 12 + 4 * offset + offset % 2;
+        while (cyc < start)
+          @(cycle_done);
+        first = axi_now(1'b0, 16'h0004, 32'h0);
+        both_reset(both_reset_least, first);
+        axi_finish(first);
+        if (first.rdata !== 32'h0)
+          miss($sformatf("drained: IRQ_STATUS reads %0h in the first access after both resets", first.rdata));
+        irq_hold(1'b0, 40, "after both resets");
+        enable_expect(2'b00, "after both resets");
+        links_up();
+        settle(4000, 1'b0, "after both resets");
+        engine_expect(2'b00, "after both resets");
+        irq_expect(2'b00, "after both resets");
+        configure_one();
+      end
+
+      // Each reset alone in traffic, the drained bit set
+      wr(16'h0008, 32'h3);
+      fail_alone(t);
+      poll_drained(4000, 1'b1, "before the resets in traffic");
+      wr(16'h0004, 32'h1);
+      resume_once();
+      reactivate();
+      irq_settles(1'b1, "with the drained bit set and enabled");
+      for (int i = 0; i < 6; i++)
+        void'(write_to(0, 0, 2048));
+      relay_frames(2, 1024);
+      t0 = cyc;
+      while (!(wtx_in && wtx_kind == TX_KIND_DATA) && cyc - t0 < 4000)
+        @(cycle_done);
+      fell_before = irq_fell;
+      first = axi_now(1'b0, 16'h0004, 32'h0);
+      core_reset(core_reset_least, first);
+      axi_finish(first);
+      if (first.rdata !== 32'h2)
+        miss($sformatf("drained: IRQ_STATUS reads %0h after a core reset in traffic, expected 2", first.rdata));
+      links_up();
+      if (irq_fell != fell_before || cfg_irq !== 1'b1)
+        miss("drained: cfg_irq fell in a core reset in traffic");
+      enable_expect(2'b11, "after a core reset in traffic");
+      settle(4000, 1'b0, "after a core reset in traffic");
+      configure_one();
+      for (int i = 0; i < 6; i++)
+        void'(write_to(0, 0, 2048));
+      relay_frames(2, 1024);
+      t0 = cyc;
+      while (!(wtx_in && wtx_kind == TX_KIND_DATA) && cyc - t0 < 4000)
+        @(cycle_done);
+      cfg_edge_wait();
+      first = axi_now(1'b0, 16'h0004, 32'h0);
+      cfg_reset_for(cfg_reset_least, first);
+      axi_finish(first);
+      if (first.rdata !== 32'h0)
+        miss($sformatf("drained: IRQ_STATUS reads %0h after a cfg reset in traffic", first.rdata));
+      irq_hold(1'b0, 20, "after a cfg reset in traffic");
+      enable_expect(2'b00, "after a cfg reset in traffic");
+      settle(20000, 1'b1, "traffic after a cfg reset");
+      irq_expect(2'b00, "after traffic that followed a cfg reset");
+      check_state();
+    endtask
+
+    // -----------------------------------------------------------
     // Run
     // -----------------------------------------------------------
 
@@ -5771,6 +6338,8 @@
         "abort":           max_cycles = 200000;
         "abort_offsets":   max_cycles = 200000;
         "abort_failure":   max_cycles = 200000;
+        "drained":         max_cycles = 150000;
+        "failures":        max_cycles = 300000;
         default: begin
           $display("BENCH FAIL unknown test %s", test_name);
           $finish;
@@ -5811,6 +6380,11 @@
         end
         "abort_offsets":   test_abort_offsets();
         "abort_failure":   test_abort_failure();
+        "drained":         test_drained();
+        "failures": begin
+          test_failure();
+          test_drained();
+        end
         default: ;
       endcase
       settle(20000, 1'b0, "the end of the run");
diff -ruN a/tb/wae_probes.sv b/tb/wae_probes.sv
--- a/tb/wae_probes.sv	2026-12-27 04:35:28.893430189 +0000
+++ b/tb/wae_probes.sv	2026-12-27 04:53:12.211377954 +0000
@@ -17,7 +17,11 @@
   input logic                  request_reset_n,
   input logic                  take,
   input logic                  finish,
-  input logic                  take_reset_n
+  input logic                  take_reset_n,
+  input logic                  engine_stop,
+  input logic                  engine_stop_seen,
+  input logic                  closed_none,
+  input logic                  egress_drained
 );
 
   realtime core_rise;
@@ -40,6 +44,8 @@
   bit                    retake;
   bit                    cfg_armed;
   bit                    bridge_armed;
+  bit                    drained;
+  bit                    drained_before;
   int                    cycle;
 
   initial begin
@@ -54,6 +60,7 @@
     retake           = 1'b0;
     cfg_armed        = 1'b0;
     bridge_armed     = 1'b0;
+    drained_before   = 1'b0;
     cycle            = 0;
   end
 
@@ -141,6 +148,15 @@
     take_reset_before    = take_reset_n;
   end
 
+  // Drained after the edge just passed: the terms of a resume that the next
+  // cycle would take, with ENGINE.stop still set
+  always @(negedge core_clk) begin
+    drained = engine_stop === 1'b1 && engine_stop_seen === 1'b1 && closed_none === 1'b1 && egress_drained === 1'b1;
+    if (drained && !drained_before)
+      probe_drained_at = core_rise;
+    drained_before = drained;
+  end
+
 endmodule
 
 // Only the bench script compiles this file. The bench that sign-off runs
@@ -150,13 +166,17 @@
 bind wae_tb wae_probes #(
   .CFG_RESETS (1)
 ) u_probes (
-  .core_clk        (core_clk),
-  .cfg_clk         (dut.cfg_clk),
-  .core_cfg_phase  (core_cfg_phase),
-  .cfg_resets_n    ({dut.u_control.reset_q}),
-  .request         (dut.u_cfg_bridge.ctl_req_valid),
-  .request_reset_n (dut.u_cfg_bridge.cfg_reset_n),
-  .take            (dut.u_cfg_bridge.core_take),
-  .finish          (dut.u_cfg_bridge.core_finish),
-  .take_reset_n    (dut.u_cfg_bridge.core_reset_q)
+  .core_clk         (core_clk),
+  .cfg_clk          (dut.cfg_clk),
+  .core_cfg_phase   (core_cfg_phase),
+  .cfg_resets_n     ({dut.u_control.reset_q}),
+  .request          (dut.u_cfg_bridge.ctl_req_valid),
+  .request_reset_n  (dut.u_cfg_bridge.cfg_reset_n),
+  .take             (dut.u_cfg_bridge.core_take),
+  .finish           (dut.u_cfg_bridge.core_finish),
+  .take_reset_n     (dut.u_cfg_bridge.core_reset_q),
+  .engine_stop      (dut.u_status.stop_q),
+  .engine_stop_seen (dut.u_status.stop_seen_q),
+  .closed_none      (dut.u_status.spl_closed_none),
+  .egress_drained   (dut.u_status.egr_drained)
 );
