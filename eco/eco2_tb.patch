diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -72,7 +72,7 @@
       "+test=random +seed=2",
       "+test=full_occupancy",
       "+test=cpl_credit_lock+reissue_header+throughput+allocation_stream",
-      "+test=escalated_pick"
+      "+test=escalated_pick+stall_reserved+stall_in_flight+credit_release"
     ],
     "seconds": 10,
     "timescale": "1ns/1ps"
diff -ruN a/tb/sag_port_checks.sv b/tb/sag_port_checks.sv
--- a/tb/sag_port_checks.sv
+++ b/tb/sag_port_checks.sv
@@ -76,6 +76,7 @@
   wire cpl_beat0 = cpl_valid && !cpl_beat;
   wire cpl_moved = cpl_valid && cpl_status == 2'd2;
   wire cpl_reserved = int'(cpl_tracker[LOCAL_W-1:0]) >= NORMAL_PER_BANK;
+  wire cpl_normal = cpl_status != 2'd2 && !cpl_header[31];
   wire checking = rst_n && run_edges > 4;
 
   // edges after the release of rst_n that the reset synchronizer takes, none when test_mode bypasses it
@@ -86,6 +87,10 @@
     else fail("SNP flit sent without a credit");
   cpl_needs_credit: assert property (@(posedge clk) disable iff (!rst_n) cpl_beat0 |-> cpl_credits > 0)
     else fail("completion beat 0 sent without a credit");
+  // revision B0 keeps the last credit for priority completions; the count is the one seen at the pins, which can
+  // run up to two cycles of returned credits ahead of the merge's own
+  cpl_normal_reserve: assert property (@(posedge clk) disable iff (!rst_n) cpl_beat0 && cpl_normal |-> cpl_credits > 1)
+    else fail($sformatf("normal completion beat 0 sent on the last completion credit (%0d held)", cpl_credits));
   rsp_credit_bound: assert property (@(posedge clk) disable iff (!rst_n) rsp_credits + int'(rsp_credit) <= RSP_CREDITS)
     else fail("the block returned more RSP credits than its buffer holds");
   dat_credit_bound: assert property (@(posedge clk) disable iff (!rst_n) dat_credits + int'(dat_credit) <= DAT_CREDITS)
diff -ruN a/tb/sag_tb.sv b/tb/sag_tb.sv
--- a/tb/sag_tb.sv
+++ b/tb/sag_tb.sv
@@ -273,6 +273,7 @@
   int cpl_return_min;
   int cpl_return_max;
   bit cpl_hold;
+  int cpl_release;
   int cpl_rx_delay;
   int cpl_rx_wait = 0;
   bit cpl_rx_on = 0;
@@ -946,9 +947,11 @@
         cpl_credit_d <= 1;
         cpl_initial_left--;
       end
-      else if (!cpl_hold && cpl_return_q.size() > 0 && cpl_return_q[0] <= c) begin
+      else if ((!cpl_hold || cpl_release > 0) && cpl_return_q.size() > 0 && cpl_return_q[0] <= c) begin
         cpl_credit_d <= 1;
         void'(cpl_return_q.pop_front());
+        if (cpl_hold)
+          cpl_release--;
       end
     end
   endtask
@@ -1743,9 +1746,9 @@
     int bound;
     int moves;
 
-    // one completion credit, returned only after the last beat
+    // two completion credits, the fewest that B0 allows, returned only after the last beat
     snp_depth = 3;
-    cpl_depth = 1;
+    cpl_depth = 2;
     cpl_return_min = 3;
     cpl_return_max = 6;
     @(posedge clk);
@@ -1999,7 +2002,7 @@
       snp_rx_delay = (i * 3) % 11;
       cpl_rx_delay = 10 - i;
       snp_depth = 2 + i % 3;
-      cpl_depth = 1 + i % 3;
+      cpl_depth = 2 + i % 3;
       @(posedge clk);
       #(0.1 + 0.05 * i);
       core_reset(8 * clk_period);
@@ -2041,7 +2044,7 @@
       snp_hold = 0;
       wait_idle(2000, "SNP credits after reset");
 
-      // and exactly its completion credits
+      // and exactly its completion credits but the last, which is kept for priority completions
       cpl_hold = 1;
       seen0 = cpl_beat0_seen;
       t0 = cyc + 10;
@@ -2051,8 +2054,9 @@
         send(r);
       end
       clocks(80);
-      if (cpl_beat0_seen - seen0 != cpl_depth)
-        fail($sformatf("offsets %0d: the block sent %0d completions on %0d credits", i, cpl_beat0_seen - seen0, cpl_depth));
+      if (cpl_beat0_seen - seen0 != cpl_depth - 1)
+        fail($sformatf("offsets %0d: the block sent %0d normal completions on %0d credits", i, cpl_beat0_seen - seen0,
+                       cpl_depth));
       cpl_hold = 0;
       wait_idle(2000, "completion credits after reset");
     end
@@ -2534,7 +2538,7 @@
     threshold = thresholds[threshold % 4];
     backoff = range(0, 40);
     snp_depth = range(1, 15);
-    cpl_depth = range(1, 15);
+    cpl_depth = range(2, 15);
     snp_return_min = 1;
     snp_return_max = range(1, 10);
     cpl_return_min = 1;
@@ -2738,7 +2742,7 @@
     int planned;
     bit stalled;
     bit seen [int];
-    cpl_depth = 1;
+    cpl_depth = 2;
     cpl_return_min = 1;
     cpl_return_max = 1;
     beat_min = 0;
@@ -3120,6 +3124,213 @@
     check_counters("escalated pick", 1);
   endtask
 
+  // completion credits held by the block, as its port shows them
+  function automatic int block_cpl_credits();
+    return u_checks.cpl_credits;
+  endfunction
+
+  // the directory returns count credits that it owes while it holds the others back
+  task automatic give_cpl_credits(int count);
+    int start;
+    cpl_release += count;
+    start = cyc;
+    while (cpl_release > 0 && cyc - start < 100)
+      @(posedge clk);
+    if (cpl_release > 0) begin
+      fail($sformatf("the directory owed %0d completion credits fewer than the test returns", cpl_release));
+      cpl_release = 0;
+    end
+    clocks(2);
+  endtask
+
+  // a request moved to a reserved tracker of bank, whose reissues are answered delay cycles after they are sent
+  function automatic sag_request escalating(int bank, int core, int delay);
+    sag_request r;
+    r = make_request_on(bank, '{core, core + 1});
+    for (int i = 0; i < 2; i++) begin
+      r.script[core + i].push_back(REPLY_NACK);
+      r.script[core + i].push_back(REPLY_ACK);
+      r.reply_at[core + i] = cyc + 10 + i;
+    end
+    r.reissue_delay = delay;
+    send(r);
+    return r;
+  endfunction
+
+  task automatic wait_moved(sag_request r, int limit, string what);
+    int start;
+    start = cyc;
+    while (!(r.moved_cpl_seen && r.reserved_known) && cyc - start < limit)
+      @(posedge clk);
+    if (!(r.moved_cpl_seen && r.reserved_known))
+      fail($sformatf("%s: %s not moved to a reserved tracker after %0d cycles", what, r.name(), limit));
+  endtask
+
+  // normal requests of one answer each, spread over the banks, whose completions the directory's credits hold back
+  function automatic void normal_burst(int count, int at, ref sag_request burst [$], input int data_every = 0);
+    sag_request r;
+    for (int i = 0; i < count; i++) begin
+      r = make_request(i % NUM_BANKS, 1);
+      if (data_every > 0 && i % data_every == 0)
+        r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
+      r.reply_at[r.cores[0]] = at + i;
+      burst.push_back(r);
+      send(r);
+    end
+  endfunction
+
+  function automatic int count_done(sag_request list [$]);
+    int done;
+    done = 0;
+    foreach (list[i])
+      done += int'(list[i].done);
+    return done;
+  endfunction
+
+  // complete in the block, waiting for a credit
+  function automatic int count_waiting(sag_request list [$], int bank = -1);
+    int waiting;
+    waiting = 0;
+    foreach (list[i])
+      if (list[i].count_reached_cycle >= 0 && !list[i].done_beat0_seen &&
+          (bank < 0 || int'(list[i].normal_id) / TRACKERS_PER_BANK == bank))
+        waiting++;
+    return waiting;
+  endfunction
+
+  // normal completions stop at one credit, while reserved trackers of the same bank and of another bank and a
+  // moved completion go out on the last credit
+  task automatic test_stall_reserved();
+    sag_request e [3];
+    sag_request burst [$];
+    int start;
+    int stalled;
+    write_setting(CSR_THRESHOLD, 1);
+    write_setting(CSR_BACKOFF, 8);
+    model.strict_moves = 1;
+    e[0] = escalating(0, 10, 300);
+    e[1] = escalating(1, 20, 300);
+    wait_moved(e[0], 1000, "stall with reserved completions");
+    wait_moved(e[1], 1000, "stall with reserved completions");
+
+    cpl_hold = 1;
+    normal_burst(24, cyc + 10, burst, 3);
+    clocks(100);
+    stalled = count_waiting(burst);
+    $display("stall at one credit: %0d of %0d normal completions waiting, %0d in bank 0, %0d in bank 1, %0d credits",
+             stalled, burst.size(), count_waiting(burst, 0), count_waiting(burst, 1), block_cpl_credits());
+    if (block_cpl_credits() != 1 || count_waiting(burst, 0) == 0 || count_waiting(burst, 1) == 0)
+      fail($sformatf("normal completions did not stop at one credit in banks 0 and 1 (%0d credits, %0d and %0d waiting)",
+                     block_cpl_credits(), count_waiting(burst, 0), count_waiting(burst, 1)));
+
+    // the first reserved completion takes the last credit, the second waits for the next
+    start = cyc;
+    while (!(e[0].count_reached_cycle >= 0 && e[1].count_reached_cycle >= 0) && cyc - start < 1000)
+      @(posedge clk);
+    clocks(30);
+    if (int'(e[0].done) + int'(e[1].done) != 1)
+      fail($sformatf("on the last credit %0d of two reserved completions were sent", int'(e[0].done) + int'(e[1].done)));
+    give_cpl_credits(1);
+    clocks(30);
+    if (!e[0].done || !e[1].done)
+      fail("a reserved completion waits with a credit returned");
+    if (count_waiting(burst) != stalled)
+      fail($sformatf("%0d normal completions were sent on the last credit", stalled - count_waiting(burst)));
+
+    // a moved completion on the last credit
+    give_cpl_credits(1);
+    e[2] = escalating(2, 30, 40);
+    wait_moved(e[2], 1000, "moved completion on the last credit");
+    clocks(10);
+    if (count_waiting(burst) != stalled || block_cpl_credits() != 0)
+      fail($sformatf("after the moved completion %0d normal completions wait and %0d credits are held, expected %0d and 0",
+                     count_waiting(burst), block_cpl_credits(), stalled));
+
+    cpl_hold = 0;
+    wait_idle(3000, "stall with reserved completions");
+    if (count_done(burst) != burst.size())
+      fail($sformatf("%0d of %0d normal completions sent", count_done(burst), burst.size()));
+    model.strict_moves = 0;
+    write_setting(CSR_THRESHOLD, 4);
+    write_setting(CSR_BACKOFF, 16);
+    check_counters("stall with reserved completions", 1);
+  endtask
+
+  // with two credits left a normal line sends beat 0 on one and beat 1 on none, and the next normal line waits
+  task automatic test_stall_in_flight();
+    sag_request burst [$];
+    sag_request line [2];
+    sag_request r;
+    int spare;
+    cpl_hold = 1;
+    spare = block_cpl_credits() - 2;
+    for (int i = 0; i < spare; i++) begin
+      r = make_request(i % NUM_BANKS, 0);
+      burst.push_back(r);
+      send(r);
+    end
+    foreach (burst[i])
+      wait_done(burst[i], 500, "completions down to two credits");
+    clocks(4);
+    if (block_cpl_credits() != 2)
+      fail($sformatf("%0d completion credits left, expected 2", block_cpl_credits()));
+
+    for (int i = 0; i < 2; i++) begin
+      r = make_request(i, 1);
+      r.script[r.cores[0]].push_back(REPLY_ACK_DATA);
+      r.reply_at[r.cores[0]] = cyc + 10;
+      line[i] = r;
+      send(r);
+    end
+    clocks(60);
+    if (int'(line[0].done) + int'(line[1].done) != 1 || line[0].done_beat0_seen == line[1].done_beat0_seen)
+      fail($sformatf("on two credits the lines sent beat 0 %0d and %0d, and finished %0d and %0d",
+                     line[0].done_beat0_seen, line[1].done_beat0_seen, line[0].done, line[1].done));
+    if (block_cpl_credits() != 1)
+      fail($sformatf("%0d completion credits after one line, expected 1", block_cpl_credits()));
+    r = line[0].done ? line[1] : line[0];
+    give_cpl_credits(1);
+    clocks(20);
+    if (!r.done)
+      fail($sformatf("%s still waits with two credits", r.name()));
+
+    cpl_hold = 0;
+    wait_idle(1000, "line in flight at two credits");
+    check_counters("line in flight at two credits", 1);
+  endtask
+
+  // each credit returned to the stalled block releases exactly one normal completion
+  task automatic test_credit_release();
+    sag_request burst [$];
+    int sent;
+    int first;
+    int given;
+    cpl_hold = 1;
+    normal_burst(24, cyc + 10, burst, 2);
+    clocks(100);
+    if (block_cpl_credits() != 1 || count_waiting(burst) < 6)
+      fail($sformatf("%0d credits and %0d waiting normal completions before the release, expected 1 and 6 or more",
+                     block_cpl_credits(), count_waiting(burst)));
+    for (int n = 1; n <= 3; n++) begin
+      sent = count_done(burst);
+      given = cyc;
+      give_cpl_credits(n);
+      clocks(30);
+      first = -1;
+      foreach (burst[i])
+        if (burst[i].done && burst[i].cpl_cycle > given && (first < 0 || burst[i].cpl_cycle < first))
+          first = burst[i].cpl_cycle;
+      $display("credit release: %0d credits returned, %0d normal completions sent, the first %0d cycles after the return",
+               n, count_done(burst) - sent, first - given);
+      if (count_done(burst) - sent != n || block_cpl_credits() != 1)
+        fail($sformatf("%0d credits returned to the stalled block released %0d normal completions and left %0d credits",
+                       n, count_done(burst) - sent, block_cpl_credits()));
+    end
+    cpl_hold = 0;
+    wait_idle(2000, "credit release");
+    check_counters("credit release", 1);
+  endtask
+
   // the knobs of the mesh, core and directory models, as every test finds them
   function automatic void bench_defaults();
     rsp_ready_delay = 0;
@@ -3145,6 +3356,7 @@
     cpl_return_min = 1;
     cpl_return_max = 3;
     cpl_hold = 0;
+    cpl_release = 0;
     cpl_rx_delay = 0;
     strict_groups = 0;
     pick_gap = 0;
@@ -3210,6 +3422,9 @@
         "reissue_header": test_reissue_header();
         "throughput": test_throughput();
         "escalated_pick": test_escalated_pick();
+        "stall_reserved": test_stall_reserved();
+        "stall_in_flight": test_stall_in_flight();
+        "credit_release": test_credit_release();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     end
