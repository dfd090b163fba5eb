diff -ruN a/rtl/tag_pipe.sv b/rtl/tag_pipe.sv
--- a/rtl/tag_pipe.sv
+++ b/rtl/tag_pipe.sv
@@ -267,7 +267,6 @@
     logic        c_hit_lookup;
     logic [1:0]  c_select;
     logic        c_victim_found;
-    logic        c_victim_was_valid;
     logic [25:0] c_select_tag;
     logic [3:0]  c_single;
     logic [3:0]  c_double;
@@ -377,8 +376,10 @@
     logic [3:0]       way_match;
     logic [3:0]       way_valid;
     logic [3:0]       way_hit;
-    logic [3:0]       way_reserved;
-    logic [1:0]       pointer_guess;
+    logic [3:0]       table_reserved;
+    logic [3:0]       miss_reserved;
+    logic [2:0]       victim_after_miss;
+    logic [2:0]       victim_without_miss;
     logic [2:0]       victim_guess;
     logic [1:0]       hit_way;
     logic [1:0]       select_way;
@@ -450,19 +451,6 @@
     end
 
     always_comb begin
-        for (int w = 0; w < 4; w++) begin
-            way_reserved[w] = c_lookup && !c_hit_lookup && c_victim_found && c_set == l_set && c_select == 2'(w);
-            for (int e = 0; e < 8; e++) begin
-                way_reserved[w] = way_reserved[w]
-                               || (entry_valid[e] && entry_reserved[e] && entry_set[e] == l_set && entry_way[e] == 2'(w));
-            end
-        end
-    end
-
-    assign pointer_guess = victim_pointer + 2'(c_lookup && !c_hit_lookup && c_victim_found && c_victim_was_valid);
-    assign victim_guess = choose_victim(way_valid, way_reserved, pointer_guess);
-
-    always_comb begin
         hit_way = 2'd0;
         for (int w = 3; w >= 0; w--) begin
             if (way_hit[w]) begin
@@ -658,19 +646,8 @@
             decide_epoch_way = c_install_way;
             decide_epoch_valid = 1'b1;
         end else if (c_lookup) begin
-            // failed fill
-            if (entry_failed) begin
-                if (response_full) begin
-                    decide_park = 1'b1;
-                    decide_park_state = STATE_FILLED;
-                end else begin
-                    decide_respond = 1'b1;
-                    decide_error = 1'b1;
-                    decide_free = 1'b1;
-                end
-
             // same-line order
-            end else if (older_parked) begin
+            if (older_parked) begin
                 decide_park = 1'b1;
                 decide_park_state = STATE_LINE;
             end else if (older_issued) begin
@@ -681,6 +658,17 @@
                     decide_park_state = STATE_LINE;
                 end
 
+            // failed fill
+            end else if (entry_failed) begin
+                if (response_full) begin
+                    decide_park = 1'b1;
+                    decide_park_state = STATE_FILLED;
+                end else begin
+                    decide_respond = 1'b1;
+                    decide_error = 1'b1;
+                    decide_free = 1'b1;
+                end
+
             // uncorrectable tag
             end else if (|double_now) begin
                 if (response_full) begin
@@ -772,6 +760,26 @@
     assign data_ce_pulse = decide_read_data && c_half_single && !c_half_double;
     assign read_ue_pulse = decide_read_data && c_half_double;
 
+    // L STAGE VICTIM CHOICE
+    // The op in C reserves a way and moves the pointer only if it decides to
+    // miss. A guess of that decision let the parked misses of one set replay
+    // behind each other without end, so both choices are made from flops and
+    // the decision selects one of them late.
+    always_comb begin
+        for (int w = 0; w < 4; w++) begin
+            table_reserved[w] = 1'b0;
+            for (int e = 0; e < 8; e++) begin
+                table_reserved[w] = table_reserved[w]
+                                 || (entry_valid[e] && entry_reserved[e] && entry_set[e] == l_set && entry_way[e] == 2'(w));
+            end
+            miss_reserved[w] = table_reserved[w] || (c_set == l_set && c_select == 2'(w));
+        end
+    end
+
+    assign victim_after_miss = choose_victim(way_valid, miss_reserved, victim_pointer + 2'(state_valid[c_select]));
+    assign victim_without_miss = choose_victim(way_valid, table_reserved, victim_pointer);
+    assign victim_guess = decide_miss ? victim_after_miss : victim_without_miss;
+
     // ELIGIBILITY AND REPLAY CHOICE
     function automatic logic [7:0] find_eligible(input logic [7:0]      valid,
                                                  input logic [7:0][2:0] state,
@@ -933,7 +941,6 @@
             c_hit_lookup <= |way_hit;
             c_select <= select_way;
             c_victim_found <= victim_guess[2];
-            c_victim_was_valid <= way_valid[victim_guess[1:0]];
             c_select_tag <= effective_row[select_way][25:0];
             c_single <= fix_candidates;
             c_double <= row_double & ~row_override & way_valid;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -38,10 +38,20 @@
 ``+test=reset``           A low pulse of ``rst_n`` between two rising edges, ``rst_n`` and ``ring_rst_n`` alone and together in traffic, a ring reset in each cycle of a register write, a register access cut by ``rst_n``, one made during it and one just after it
 ``+test=ring``            Register map, STATUS fields under traffic, EPOCH, pass-through, hop counts, busy answers and the first empty slot
 ``+test=sweep``           Every way of every set written, logged and rolled back, a single error in every data and check bit, whole-word writes over each uncorrectable word, and single and double tag errors at every INJECT bit index
+``+test=replay``          Misses parked behind a held fill, dirty evictions with the victim buffer held and free, and the error answers of one line behind a full response queue
 ========================= ===================================================================
 
 The hazards run contains, in order: writes and reads of one line back to back, two and five misses to one set with late fills out of order, a read of a line whose victim waits on ``mu_vict_ready``, a close with a write miss outstanding followed by a rollback, a write miss waiting for its replay at a rollback, a full staging queue under a write stream with ``log_awready`` low, each ``mu_vict_written`` value, a rolled-back line read while ``ep_restore_done`` is late, victims not done across a close and a rollback, a line evicted twice in one epoch and rolled back, repeated ids, a stray fill beat and an empty write, all miss entries in use, every way of a set requested right behind the miss that evicts one of them, four misses to one set behind zero to four older misses with the fills held (spaced and back to back), requests accepted around the install of their own line, the staging credit with 63 entries in use and two logged writes back to back, and logged writes behind reads of their own lines under response back-pressure.
 
+The replay run holds back single fills and the victim channel and checks that parked misses let other work pass. ``+case=NAME`` runs one of its four cases alone:
+
+- ``parked``: reads of both halves of three new lines of an empty set, accepted back to back with the fill of the first line held. The misses of the other two lines must be taken within 5 cycles of acceptance and their reads answered while the fill is held, and a read of a line of another set, sent 40 cycles later, must be accepted within 8 cycles and answered within 7.
+- ``victim_held``: a write miss to a set of four dirty lines with ``mu_vict_ready`` low, followed by a read of each of the four lines and four reads of a fifth line of the set. The write and the three hits must be answered while the victim waits, and the read of the victim's line must not be. Once ``mu_vict_ready`` rises, 140 cycles after the write, the victim's line and the fifth line must be sent as misses and every request answered within 300 cycles.
+- ``victim_ready``: the same dirty eviction with ``mu_vict_ready`` high, followed at once by one to three misses to another set of dirty lines and by reads of the four old lines of the evicting set.
+- ``fill_error``: seven misses to other sets with their fills held, so that a write miss takes the last entry, then two reads of the write's line once the seven are answered, four read hits with ``cl_rsp_ready`` low, and a fill error for the write. The write and both reads must be answered with ``cl_rsp_err`` in acceptance order. Because the order can depend on the cycle in which ``cl_rsp_ready`` rises, the case is repeated with it rising 1 to 8 cycles after the last fill beat.
+
+The order of the error answers is also caught by the same-line order check of every response. A case that leaves requests unanswered names them and ends the run with ``BENCH FAIL``, because the cases after it would only time out.
+
 Every run ends with ``BENCH PASS`` when no check failed, and has a watchdog on its length and on the age of each request. ``+trace`` prints accepted requests, responses, misses, fills, log entries, epoch handshakes and write responses.
 
 The sign-off builds the bench without assertions. ``make bench-assert``, which CI runs, builds it with Verilator's ``--assert`` and runs every run of design.json, so that the RTL's own assertions (log order, queue overruns, one-hot selects and the others) are checked as well. In that build a bench error stops its run at once. The self-test ``make bench-assert-selftest`` raises the staging credit to 65 entries in a copy of the RTL (``tests/cases/staging_overrun.sed``) and expects the overrun assertion of ``hazard_ctrl``, which fires in the hazards and sweep runs before any check of the bench itself has failed. Both took about 2 min 40 s here on four threads, nearly all of it in the build.
diff -ruN a/tb/l2_slice_tb.sv b/tb/l2_slice_tb.sv
--- a/tb/l2_slice_tb.sv
+++ b/tb/l2_slice_tb.sv
@@ -291,6 +291,7 @@
   int           fill_delay_max = 12;
   bit           fill_in_order = 1'b0;
   bit           fill_hold = 1'b0;
+  bit           fill_held[line_addr_t];
   int           fill_error_percent = 0;
   bit           fill_error_next[line_addr_t];
   bit           fetched_unanswered[line_addr_t];
@@ -454,7 +455,7 @@
     if (!fill_busy && !fill_hold) begin
       int eligible[$];
       foreach (misses[i])
-        if (misses[i].due <= cycle) eligible.push_back(i);
+        if (misses[i].due <= cycle && !fill_held.exists(misses[i].line)) eligible.push_back(i);
       if (eligible.size() != 0) begin
         int pick = fill_in_order ? eligible[0] : eligible[$urandom_range(eligible.size() - 1)];
         filling = misses[pick];
@@ -2762,6 +2763,280 @@
     finish_run();
   endtask
 
+  // REPLAYS
+
+  string        replay_case = "";
+  string        replay_cases[4] = '{"parked", "victim_held", "victim_ready", "fill_error"};
+
+  // A case that leaves requests stuck ends the run, because later cases would only time out.
+  task automatic stop_run(string what);
+    drain_model_failures();
+    $display("run %s stopped in %s: %0d requests outstanding, %0d cycles", test_name, what, model.outstanding(), cycle);
+    $display("BENCH FAIL %0d errors", error_count);
+    $finish;
+  endtask
+
+  task automatic settle(string what, int limit = 2000);
+    for (int k = 0; k < limit && !bench_quiet(); k++) clocks(1);
+    if (!bench_quiet()) begin
+      foreach (by_id[id])
+        foreach (by_id[id][i])
+          fail($sformatf("%s: %s not answered %0d cycles after acceptance", what, by_id[id][i].describe(),
+                         cycle - by_id[id][i].accept_cycle));
+      if (model.outstanding() == 0) fail($sformatf("%s: bench did not drain", what));
+      stop_run(what);
+    end
+    clocks(2);
+  endtask
+
+  function automatic bit accepted(request req);
+    return req.accept_cycle != 0;
+  endfunction
+
+  task automatic wait_accepted(request reqs[$], int limit);
+    for (int k = 0; k < limit; k++) begin
+      bit all = 1'b1;
+      foreach (reqs[i]) all &= accepted(reqs[i]);
+      if (all) return;
+      clocks(1);
+    end
+  endtask
+
+  function automatic string accept_cycles(request reqs[$]);
+    string text = "";
+    foreach (reqs[i]) text = {text, $sformatf(" %0d", reqs[i].accept_cycle)};
+    return text;
+  endfunction
+
+  // Reads of three new lines of an empty set, two per line, with the fill of the first held. The
+  // second read of that line parks behind it, and neither may hold back the misses of the other
+  // two lines or a hit in another set.
+  task automatic replay_parked();
+    int set = 140;
+    logic [39:0] hit_addr = address_of(500, 141);
+    line_addr_t held = line_of(address_of(501, set));
+    request reqs[$];
+    request hit;
+
+    warm_lines('{hit_addr});
+    fill_held[held] = 1'b1;
+    for (int k = 0; k < 3; k++) begin
+      reqs.push_back(read(address_of(501 + k, set)));
+      reqs.push_back(read(address_of(501 + k, set, 1'b1)));
+    end
+    wait_accepted(reqs, 40);
+    $display("parked miss: reads of set %0d accepted at cycles%s", set, accept_cycles(reqs));
+    clocks(40);
+
+    // MISSES TO THE FREE WAYS
+    for (int k = 0; k < 3; k++) begin
+      request first = reqs[2 * k];
+      line_addr_t line = first.line();
+      if (!accepted(first)) fail($sformatf("parked miss: %s not accepted", first.describe()));
+      else if (!miss_cycle.exists(line))
+        fail($sformatf("parked miss: no miss for line %h %0d cycles after %s, with a way of set %0d free",
+                       line, cycle - first.accept_cycle, first.describe(), set));
+      else if (miss_cycle[line] - first.accept_cycle > 5)
+        fail($sformatf("parked miss: miss for line %h taken %0d cycles after acceptance", line,
+                       miss_cycle[line] - first.accept_cycle));
+    end
+
+    // HIT IN ANOTHER SET
+    hit = read(hit_addr);
+    for (int k = 0; k < 8 && !accepted(hit); k++) clocks(1);
+    if (!accepted(hit))
+      fail($sformatf("parked miss: read of line %h, present in set %0d, not accepted within 8 cycles while the fill of line %h is held",
+                     line_of(hit_addr), set_of_line(line_of(hit_addr)), held));
+    else begin
+      for (int k = 0; k < 8 && !hit.answered; k++) clocks(1);
+      if (!hit.answered || hit.response_cycle - hit.accept_cycle > 7)
+        fail($sformatf("parked miss: read hit %s not answered within 7 cycles", hit.describe()));
+    end
+    for (int i = 2; i < 6; i++)
+      if (!reqs[i].answered) fail($sformatf("parked miss: %s not answered while the fill of line %h is held", reqs[i].describe(), held));
+
+    clocks(20);
+    fill_held.delete(held);
+    settle("parked miss");
+  endtask
+
+  // Four dirty lines fill the set, so every miss to it evicts one. With mu_vict_ready low the
+  // first victim stays in the buffer, and both the read of that line and the next dirty eviction
+  // wait. Each must go ahead once the buffer empties.
+  task automatic replay_victim_held();
+    int set = 150;
+    logic [39:0] old_lines[$];
+    line_addr_t fresh = line_of(address_of(514, set));
+    line_addr_t victim;
+    request reqs[$];
+    longint raised;
+
+    for (int k = 0; k < 4; k++) begin
+      old_lines.push_back(address_of(510 + k, set));
+      warm_lines('{old_lines[k]});
+    end
+    foreach (old_lines[i]) void'(write(old_lines[i], random_half()));
+    wait_quiet();
+
+    vict_hold = 1'b1;
+    reqs.push_back(write(address_of(515, set), random_half()));
+    foreach (old_lines[i]) reqs.push_back(read(old_lines[i]));
+    for (int k = 0; k < 4; k++) reqs.push_back(read({fresh, 1'(k % 2), 5'd0}));
+    for (int k = 0; k < 40 && !mu_vict_valid; k++) clocks(1);
+    if (!mu_vict_valid) begin
+      fail("victim buffer held: no victim after a write miss to a set of four dirty lines");
+      stop_run("victim buffer held");
+    end
+    victim = mu_vict_addr;
+    wait_accepted(reqs, 40);
+    $display("victim buffer held: victim %h, requests accepted at cycles%s", victim, accept_cycles(reqs));
+    while (cycle < reqs[0].accept_cycle + 140) clocks(1);
+
+    // HITS WHILE THE BUFFER IS FULL
+    for (int i = 0; i < 5; i++) begin
+      if (i > 0 && reqs[i].line() == victim) begin
+        if (reqs[i].answered) fail($sformatf("victim buffer held: %s answered while its line is in the victim buffer", reqs[i].describe()));
+      end else if (!reqs[i].answered)
+        fail($sformatf("victim buffer held: %s not answered within 140 cycles with mu_vict_ready low", reqs[i].describe()));
+    end
+
+    // BUFFER EMPTIES
+    vict_hold = 1'b0;
+    raised = cycle;
+    for (int k = 0; k < 300 && !(reqs[$].answered && model.outstanding() == 0); k++) clocks(1);
+    if (!miss_cycle.exists(victim) || miss_cycle[victim] < raised)
+      fail($sformatf("victim buffer held: no miss for line %h in the %0d cycles since mu_vict_ready rose", victim, cycle - raised));
+    if (!miss_cycle.exists(fresh))
+      fail($sformatf("victim buffer held: no miss for line %h in the %0d cycles since mu_vict_ready rose", fresh, cycle - raised));
+    settle("victim buffer held", 100);
+  endtask
+
+  // With mu_vict_ready high each victim leaves within a few cycles, so the misses of another set of
+  // dirty lines and the read of the line just evicted find the buffer full only briefly.
+  task automatic replay_victim_ready();
+    for (int round = 0; round < 3; round++) begin
+      int evicting = 160 + 2 * round;
+      int other = evicting + 1;
+      logic [39:0] old_lines[$];
+      logic [39:0] other_lines[$];
+
+      for (int k = 0; k < 4; k++) begin
+        old_lines.push_back(address_of(520 + k, evicting));
+        other_lines.push_back(address_of(530 + k, other));
+        warm_lines('{old_lines[k], other_lines[k]});
+      end
+      foreach (old_lines[i]) begin
+        void'(write(old_lines[i], random_half()));
+        void'(write(other_lines[i], random_half()));
+      end
+      wait_quiet();
+
+      void'(write(address_of(524, evicting), random_half()));
+      for (int k = 0; k <= round; k++) void'(read(address_of(534 + k, other, 1'(k % 2))));
+      foreach (old_lines[i]) void'(read(old_lines[i] | 40'(i % 2) << 5));
+      settle($sformatf("victims with mu_vict_ready high, %0d misses to set %0d", round + 1, other), 400);
+    end
+  endtask
+
+  // Seven misses held in other sets leave the write the last free miss entry. Once they are
+  // answered, the two reads behind the write park in lower entries. The failed fill then meets a
+  // full response queue, and the three error answers must still leave in acceptance order.
+  task automatic fill_error_round(int round, int raise_delay, logic [39:0] hits[$]);
+    logic [39:0] line_addr = address_of(580 + round, 170);
+    line_addr_t line = line_of(line_addr);
+    request others[$];
+    request hit_reqs[$];
+    request reads[$];
+    request order[$];
+    request first_write;
+    int entry = -1;
+    string answers = "";
+
+    // OTHER MISSES HOLD SEVEN ENTRIES
+    for (int k = 0; k < 7; k++) begin
+      fill_held[line_of(address_of(560 + round, 190 + k))] = 1'b1;
+      others.push_back(read(address_of(560 + round, 190 + k)));
+    end
+    for (int k = 0; k < 100 && misses.size() < 7; k++) clocks(1);
+    if (misses.size() != 7) fail($sformatf("fill error: %0d misses sent for seven reads with their fills held", misses.size()));
+
+    fill_held[line] = 1'b1;
+    fill_error_next[line] = 1'b1;
+    first_write = write(line_addr, random_half());
+    first_write.expect_error = ERROR_MUST;
+    for (int k = 0; k < 40 && !line_in_miss_unit(line); k++) clocks(1);
+    foreach (misses[i])
+      if (misses[i].line == line) entry = misses[i].id;
+    if (entry < 0) begin
+      fail($sformatf("fill error: no miss for %s", first_write.describe()));
+      stop_run("fill error");
+    end
+    foreach (others[i]) fill_held.delete(others[i].line());
+    foreach (others[i]) wait_answered(others[i], 400);
+
+    // READS BEHIND THE WRITE, RESPONSE QUEUE FULL
+    response_hold = 1'b1;
+    for (int k = 0; k < 2; k++) begin
+      reads.push_back(read(line_addr | 40'(k) << 5));
+      reads[k].expect_error = ERROR_MUST;
+    end
+    foreach (hits[i]) hit_reqs.push_back(read(hits[i]));
+    wait_accepted(reads, 40);
+    wait_accepted(hit_reqs, 40);
+    clocks(10);
+
+    fill_held.delete(line);
+    for (int k = 0; k < 100 && line_in_miss_unit(line); k++) clocks(1);
+    clocks(raise_delay);
+    response_hold = 1'b0;
+    settle("fill error");
+
+    // ERROR ANSWERS IN ACCEPTANCE ORDER
+    order.push_back(first_write);
+    foreach (reads[i]) order.push_back(reads[i]);
+    foreach (order[i]) begin
+      answers = {answers, $sformatf(" %0d", order[i].response_cycle)};
+      if (!order[i].got_error) fail($sformatf("fill error: %s answered without cl_rsp_err", order[i].describe()));
+      if (i > 0 && order[i].response_cycle <= order[i - 1].response_cycle)
+        fail($sformatf("fill error: %s answered at cycle %0d, ahead of %s at cycle %0d, which was accepted before it",
+                       order[i].describe(), order[i].response_cycle, order[i - 1].describe(), order[i - 1].response_cycle));
+    end
+    $display("fill error: write in miss entry %0d, reads accepted at cycles%s, cl_rsp_ready raised %0d cycles after the fill, answered at%s",
+             entry, accept_cycles(reads), raise_delay, answers);
+  endtask
+
+  // The order of the error answers can depend on the cycle in which cl_rsp_ready rises, so that
+  // cycle is swept over eight cycles after the last fill beat.
+  task automatic replay_fill_error();
+    logic [39:0] hits[$];
+    for (int k = 0; k < 4; k++) hits.push_back(address_of(550 + k, 180 + k));
+    warm_lines(hits);
+    for (int delay = 1; delay <= 8; delay++) fill_error_round(delay - 1, delay, hits);
+    ring_expect(REG_FILL_ERR, 32'(fill_error_count), "FILL_ERR");
+  endtask
+
+  function automatic bit runs_case(string name);
+    return replay_case == "" || replay_case == name;
+  endfunction
+
+  task automatic test_replay();
+    bit known = replay_case == "";
+
+    watchdog_cycles = 20000;
+    foreach (replay_cases[i]) known |= replay_case == replay_cases[i];
+    if (!known) begin
+      fail($sformatf("unknown case %s", replay_case));
+      $display("BENCH FAIL");
+      $finish;
+    end
+    start_bench();
+    if (runs_case("parked")) replay_parked();
+    if (runs_case("victim_held")) replay_victim_held();
+    if (runs_case("victim_ready")) replay_victim_ready();
+    if (runs_case("fill_error")) replay_fill_error();
+    finish_run();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -2773,6 +3048,7 @@
       "ring":     test_ring();
       "sweep":    test_sweep();
       "ue_loc":   test_ue_loc();
+      "replay":   test_replay();
       default: begin
         fail($sformatf("unknown test %s", test_name));
         $display("BENCH FAIL");
@@ -2786,6 +3062,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("case=%s", replay_case));
     trace = $test$plusargs("trace");
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
     void'($urandom(seed));
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=reset",
       "+test=ring",
       "+test=sweep",
-      "+test=ue_loc"
+      "+test=ue_loc",
+      "+test=replay"
     ]
   },
   "spec": "doc/spec.rst",
