diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -64,14 +64,14 @@
       "+test=latency",
       "+test=nack+nack_race",
       "+test=escalation",
-      "+test=core_reset",
-      "+test=sender_ready",
+      "+test=core_reset+sender_ready",
       "+test=registers+ahb_reset",
       "+test=reset_sweep",
       "+test=random +seed=1",
       "+test=random +seed=2",
       "+test=full_occupancy",
-      "+test=cpl_credit_lock+reissue_header+throughput+allocation_stream"
+      "+test=cpl_credit_lock+reissue_header+throughput+allocation_stream",
+      "+test=escalated_pick"
     ],
     "seconds": 10,
     "timescale": "1ns/1ps"
diff -ruN a/tb/sag_ref_model.sv b/tb/sag_ref_model.sv
--- a/tb/sag_ref_model.sv
+++ b/tb/sag_ref_model.sv
@@ -77,6 +77,7 @@
     int                     cpl_cycle = 0;
     int                     reissues = 0;
     int                     first_snp_cycle = 0;
+    int                     last_snp_cycle = 0;
 
     function new(int serial);
       this.serial = serial;
@@ -357,6 +358,7 @@
       r.nacked[core] = 0;
       if (r.reissues == 0)
         r.first_snp_cycle = cycle;
+      r.last_snp_cycle = cycle;
       r.reissues++;
       snp_count++;
       if (is_reserved(id))
diff -ruN a/tb/sag_tb.sv b/tb/sag_tb.sv
--- a/tb/sag_tb.sv
+++ b/tb/sag_tb.sv
@@ -3007,6 +3007,119 @@
     check_counters("throughput", 1);
   endtask
 
+  // an escalated entry is picked ahead of older normal entries; every entry waits for an SNP credit, so that all
+  // become ready together, and the completion of a request counted below its fan-out cancels its normal entry
+  // at an offset swept over the picks
+  // The cancel of the only ready escalated entry, in whose cycle B0 picks nothing, is not aimed at: it needs a
+  // reserved tracker that completes with a NACK waiting, which only an answer from a core never snooped under the
+  // reserved ID can make.
+  task automatic test_escalated_pick();
+    sag_request e;
+    sag_request older [3];
+    sag_request c;
+    sag_request r;
+    int bank;
+    int x;
+    int t0;
+    int start;
+    int release_at;
+    int cancelled;
+    snp_depth = 2;
+    @(posedge clk);
+    #(0.2);
+    core_reset(10 * clk_period);
+    wait_block_ready("escalated pick reset");
+    write_setting(CSR_THRESHOLD, 1);
+    write_setting(CSR_BACKOFF, 8);
+    model.strict_moves = 1;
+    cancelled = 0;
+    for (int k = 0; k < 40; k++) begin
+      bank = k % NUM_BANKS;
+      x = (4 * k) % 96;
+
+      // the move spends both SNP credits, and none comes back until the release
+      snp_hold = 1;
+      e = make_request_on(bank, '{x, x + 1});
+      e.script[x].push_back(REPLY_NACK);
+      e.script[x].push_back(REPLY_NACK);
+      e.script[x].push_back(REPLY_ACK);
+      e.script[x + 1].push_back(REPLY_NACK);
+      e.script[x + 1].push_back(REPLY_ACK);
+      e.reply_at[x] = cyc + 10;
+      e.reply_at[x + 1] = cyc + 11;
+      e.reissue_delay = 60;
+      send(e);
+      start = cyc;
+      while (e.reissues < 2 && cyc - start < 500)
+        @(posedge clk);
+      if (!e.reserved_known || e.reissues < 2) begin
+        fail($sformatf("offset %0d: %s not moved with two NACKs at THRESHOLD 1", k, e.name()));
+        snp_hold = 0;
+        wait_idle(2000, "escalated pick setup");
+        continue;
+      end
+
+      // normal entries older than the escalated one, which comes from a NACK of core x under the reserved tracker
+      release_at = e.first_snp_cycle + e.reissue_delay + 30;
+      t0 = cyc + 6;
+      for (int i = 0; i < 3; i++) begin
+        r = make_request(i < 2 ? (bank + 1 + i) % NUM_BANKS : bank, 1);
+        r.script[r.cores[0]].push_back(REPLY_NACK);
+        r.script[r.cores[0]].push_back(REPLY_ACK);
+        r.reply_at[r.cores[0]] = t0 + 6 * i;
+        older[i] = r;
+      end
+      c = make_request_on((bank + 3) % NUM_BANKS, '{100 + k % 20, 120 + k % 8});
+      c.reply_at[100 + k % 20] = t0;
+      c.reply_at[120 + k % 8] = release_at + k - 10;
+      c.strays = 1;
+      c.late_answer_at = release_at + k + 20;
+      send(older[0]);
+      send(older[1]);
+      send(c);
+      send(older[2]);
+      push_rsp(c.normal_id, 30, REPLY_NACK, t0 + 9);
+
+      while (cyc < release_at)
+        @(posedge clk);
+      if (e.nacks != 3 || older[2].nacks != 1)
+        fail($sformatf("offset %0d: the entries were not all waiting at the release (%0d NACKs of %s, %0d of %s)", k,
+                       e.nacks, e.name(), older[2].nacks, older[2].name()));
+      #(0.2);
+      snp_hold = 0;
+      wait_idle(3000, $sformatf("escalated pick at offset %0d", k));
+
+      // the leftover NACK bit of the core beyond the count stays in its row, so the tracker is not used again
+      dir_busy[c.normal_id] = 1;
+
+      foreach (older[i])
+        if (e.last_snp_cycle >= older[i].first_snp_cycle)
+          fail($sformatf("offset %0d: %s picked at %0d, after the older normal entry of %s at %0d", k, e.name(),
+                         e.last_snp_cycle, older[i].name(), older[i].first_snp_cycle));
+      for (int i = 1; i < 3; i++)
+        if (older[i].first_snp_cycle <= older[i - 1].first_snp_cycle)
+          fail($sformatf("offset %0d: %s picked at %0d, before the older %s at %0d", k, older[i].name(),
+                         older[i].first_snp_cycle, older[i - 1].name(), older[i - 1].first_snp_cycle));
+      if (c.reissues == 0)
+        cancelled++;
+      else if (c.first_snp_cycle <= older[1].first_snp_cycle || c.first_snp_cycle >= older[2].first_snp_cycle)
+        fail($sformatf("offset %0d: %s picked at %0d, outside its age order between %0d and %0d", k, c.name(),
+                       c.first_snp_cycle, older[1].first_snp_cycle, older[2].first_snp_cycle));
+      $display("escalated pick, offset %0d: escalated reissue at %0d, normal at %0d, %0d, %0d, cancelled one %s",
+               k, e.last_snp_cycle - release_at, older[0].first_snp_cycle - release_at,
+               older[1].first_snp_cycle - release_at, older[2].first_snp_cycle - release_at,
+               c.reissues == 0 ? "not picked" : $sformatf("at %0d", c.first_snp_cycle - release_at));
+    end
+    $display("escalated pick: %0d of 40 offsets cancelled the normal entry before its pick", cancelled);
+    if (cancelled == 0 || cancelled == 40)
+      fail($sformatf("the cancel sweep missed the picks: %0d of 40 offsets cancelled the entry", cancelled));
+    model.strict_moves = 0;
+    write_setting(CSR_THRESHOLD, 4);
+    write_setting(CSR_BACKOFF, 16);
+    wait_idle(1000, "escalated pick");
+    check_counters("escalated pick", 1);
+  endtask
+
   // the knobs of the mesh, core and directory models, as every test finds them
   function automatic void bench_defaults();
     rsp_ready_delay = 0;
@@ -3096,6 +3209,7 @@
         "cpl_credit_lock": test_cpl_credit_lock();
         "reissue_header": test_reissue_header();
         "throughput": test_throughput();
+        "escalated_pick": test_escalated_pick();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
