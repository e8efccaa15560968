# ------------------------------------------------------------------------
# dir_tb.patch  Self-deadlock run and revision setting of the bench
# ------------------------------------------------------------------------

--- a/tb/dir_tb.sv
+++ b/tb/dir_tb.sv
@@ -614,6 +614,12 @@
   longint                  pt_beats;
   longint                  pt_resets;
 
+  // revision and locks sent by a holder
+  string                   revision;
+  bit                      self_deadlock_rule;
+  bit                      lock_from_holder  [int];
+  bit                      lock_behind_own   [int];
+
   // ----------------------------------------------------------------------------
   // Failure reporting
   // ----------------------------------------------------------------------------
@@ -854,6 +860,7 @@
     port                    = requests[id].port;
     addr                    = requests[id].addr;
     requests[id].sent_cycle = cycle;
+    note_holder_lock(id);
     if (trace) begin
       $display("%0d: agent %0d sends opcode %h line %h tag %h", cycle, port, requests[id].opcode, addr,
                requests[id].tag);
@@ -893,6 +900,7 @@
                                         line_data_t data);
     int port;
     int found;
+    check_holder_lock(id, opcode, status);
     port                       = requests[id].port;
     requests[id].answered      = 1'b1;
     requests[id].answer_opcode = opcode;
@@ -1137,7 +1145,7 @@
           fail($sformatf("agent %0d received a data flit with a NACK", port));
         end
         if (requests[id].opcode == OP_LOCK) begin
-          if (status !== ST_NO_WAY && status !== ST_NO_WAITER) begin
+          if (status !== ST_NO_WAY && status !== ST_NO_WAITER && status !== ST_SELF_DEADLOCK) begin
             fail($sformatf("agent %0d: lock of line %h refused with status %0d", port, addr, status));
           end
           if (status === ST_NO_WAY && holder_of(addr) >= 0 && lines[addr].grant_cycle < requests[id].sent_cycle) begin
@@ -2644,34 +2652,38 @@
     expect_grant(third, 1'b1);
     drain();
 
-    // a chain of four waiters, the last being the holder itself
-    line = make_addr(2, 77, 60);
-    id   = lock(0, line);
-    wait_answer(id);
-    for (int port = 1; port <= NUM_AGENTS; port++) begin
-      ids[port % NUM_AGENTS] = lock(port % NUM_AGENTS, line);
-      wait_cycles(6);
-    end
-    wait_cycles(30);
-    foreach (ids[port]) begin
-      expect_waiting(ids[port]);
-    end
-    hold_min = 4;
-    hold_max = 4;
-    for (int port = 0; port < NUM_AGENTS; port++) begin
-      auto_release[port] = 1'b1;
-    end
-    void'(release_line(0, line));
-    foreach (ids[port]) begin
-      wait_answer(ids[port]);
-      expect_grant(ids[port], 1'b1);
-    end
-    if (!(requests[ids[1]].answer_cycle < requests[ids[2]].answer_cycle &&
-          requests[ids[2]].answer_cycle < requests[ids[3]].answer_cycle &&
-          requests[ids[3]].answer_cycle < requests[ids[0]].answer_cycle)) begin
-      fail("contention: waiters of one line were not granted in the order they queued");
+    // A holder joins its own chain only in the base revision. The self_deadlock run covers the
+    // ECO revision.
+    if (!self_deadlock_rule) begin
+      // a chain of four waiters, the last being the holder itself
+      line = make_addr(2, 77, 60);
+      id   = lock(0, line);
+      wait_answer(id);
+      for (int port = 1; port <= NUM_AGENTS; port++) begin
+        ids[port % NUM_AGENTS] = lock(port % NUM_AGENTS, line);
+        wait_cycles(6);
+      end
+      wait_cycles(30);
+      foreach (ids[port]) begin
+        expect_waiting(ids[port]);
+      end
+      hold_min = 4;
+      hold_max = 4;
+      for (int port = 0; port < NUM_AGENTS; port++) begin
+        auto_release[port] = 1'b1;
+      end
+      void'(release_line(0, line));
+      foreach (ids[port]) begin
+        wait_answer(ids[port]);
+        expect_grant(ids[port], 1'b1);
+      end
+      if (!(requests[ids[1]].answer_cycle < requests[ids[2]].answer_cycle &&
+            requests[ids[2]].answer_cycle < requests[ids[3]].answer_cycle &&
+            requests[ids[3]].answer_cycle < requests[ids[0]].answer_cycle)) begin
+        fail("contention: waiters of one line were not granted in the order they queued");
+      end
+      drain();
     end
-    drain();
 
     // waiter arrays of every bank full, freed at scattered entries and filled again
     waiter_churn();
@@ -2732,29 +2744,298 @@
       case_end((gap == 1) ? "locks_adjacent" : "locks_one_apart", mark);
     end
 
-    // holder locks its own line behind a waiter
+    // base revision only
+    if (!self_deadlock_rule) begin
+      // holder locks its own line behind a waiter
+      mark   = failures;
+      line   = make_addr(2, 26, 2203);
+      id     = lock(1, line);
+      wait_answer(id);
+      expect_grant(id, 1'b0);
+      second = lock(0, line);
+      wait_cycles(20);
+      third  = lock(1, line);
+      wait_cycles(20);
+      expect_waiting(second);
+      expect_waiting(third);
+      void'(release_line(1, line));
+      wait_answer(second);
+      expect_grant(second, 1'b1);
+      wait_cycles(20);
+      expect_waiting(third);
+      void'(release_line(0, line));
+      wait_answer(third);
+      expect_grant(third, 1'b1);
+      void'(release_line(1, line));
+      wait_home(line);
+      case_end("holder_relock_order", mark);
+    end
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Test: self-deadlock rule
+  // ----------------------------------------------------------------------------
+
+  // A lock that the agent sends while it holds the line is the holder's at its decision, since
+  // the agent's own release can only be decided after it. A lock sent while the agent's earlier
+  // lock of the line is unanswered may find that lock granted first.
+  function automatic void note_holder_lock(int id);
+    int    port;
+    addr_t addr;
+    if (requests[id].opcode != OP_LOCK) begin
+      return;
+    end
+    port                  = requests[id].port;
+    addr                  = requests[id].addr;
+    lock_from_holder[id]  = holder_of(addr) == port;
+    lock_behind_own[id]   = 1'b0;
+    foreach (awaiting[port][index]) begin
+      if (requests[awaiting[port][index]].opcode == OP_LOCK && requests[awaiting[port][index]].addr == addr) begin
+        lock_behind_own[id] = 1'b1;
+      end
+    end
+  endfunction
+
+  function automatic void check_holder_lock(int id, logic [OPCODE_W-1:0] opcode, logic [STATUS_W-1:0] status);
+    bit self_deadlock;
+    if (!lock_from_holder.exists(id)) begin
+      return;
+    end
+    self_deadlock = opcode == OP_NACK && status == ST_SELF_DEADLOCK;
+    if (self_deadlock && !self_deadlock_rule) begin
+      fail($sformatf("%s: NACK SELF_DEADLOCK in the base revision", describe(id)));
+    end else if (self_deadlock && !lock_from_holder[id] && !lock_behind_own[id]) begin
+      fail($sformatf("%s: NACK SELF_DEADLOCK, but the agent neither held the line nor waited for it",
+                     describe(id)));
+    end else if (!self_deadlock && self_deadlock_rule && lock_from_holder[id]) begin
+      fail($sformatf("%s: lock from the holder answered with opcode %h status %0d, expected NACK SELF_DEADLOCK",
+                     describe(id), opcode, status));
+    end
+    lock_from_holder.delete(id);
+    lock_behind_own.delete(id);
+  endfunction
+
+  task automatic test_self_deadlock();
+    addr_t                 line;
+    int                    id;
+    int                    second;
+    int                    third;
+    int                    fourth;
+    int                    waiters [$];
+    int                    mark;
+    longint                start;
+    logic [AXI_ADDR_W-1:0] base;
+    logic [AXI_DATA_W-1:0] value;
+    longint                expected;
+    watchdog_limit = 30000;
+    if (!self_deadlock_rule) begin
+      fail("self_deadlock: the run needs +revision=eco");
+      return;
+    end
+
+    // counted from here to the end of the run
+    write_register(REG_CTRL, CTRL_CLEAR);
+    write_register(REG_CTRL, CTRL_ENABLE);
+    zero_bench_counts();
+    counting = 1'b1;
+
+    // holder locks its line with no waiters
     mark   = failures;
-    line   = make_addr(2, 26, 2203);
-    id     = lock(1, line);
+    line   = make_addr(0, 30, 3000);
+    id     = lock(0, line);
     wait_answer(id);
     expect_grant(id, 1'b0);
     second = lock(0, line);
-    wait_cycles(20);
-    third  = lock(1, line);
+    wait_answer(second);
+    expect_nack(second, ST_SELF_DEADLOCK);
+    check_latency("NACK SELF_DEADLOCK", requests[second].sent_cycle, requests[second].answer_cycle,
+                  ANSWER_LATENCY);
+    void'(release_line(0, line));
+    wait_home(line);
+    case_end("holder_lock_alone", mark);
+
+    // holder locks its line behind two waiters, which keep their order
+    mark   = failures;
+    line   = make_addr(1, 31, 3001);
+    id     = lock(1, line);
+    wait_answer(id);
+    expect_grant(id, 1'b0);
+    second = lock(2, line);
+    third  = lock(3, line);
     wait_cycles(20);
     expect_waiting(second);
     expect_waiting(third);
+    fourth = lock(1, line);
+    wait_answer(fourth);
+    expect_nack(fourth, ST_SELF_DEADLOCK);
+    check_latency("NACK SELF_DEADLOCK", requests[fourth].sent_cycle, requests[fourth].answer_cycle,
+                  ANSWER_LATENCY);
+    expect_waiting(second);
+    expect_waiting(third);
     void'(release_line(1, line));
     wait_answer(second);
     expect_grant(second, 1'b1);
     wait_cycles(20);
     expect_waiting(third);
+    void'(release_line(2, line));
+    wait_answer(third);
+    expect_grant(third, 1'b1);
+    void'(release_line(3, line));
+    wait_home(line);
+    case_end("holder_lock_with_waiters", mark);
+
+    // a second lock of a free line one and two cycles after the first, decided in the cycles
+    // after its grant
+    for (int gap = 1; gap <= 2; gap++) begin
+      mark   = failures;
+      line   = make_addr(2, 31 + gap, 3001 + gap);
+      start  = cycle + 4;
+      id     = lock(0, line, start);
+      second = lock(0, line, start + gap);
+      wait_answer(id);
+      wait_answer(second);
+      if (requests[id].sent_cycle != start || requests[second].sent_cycle != start + gap) begin
+        fail("self_deadlock: the two locks did not leave in the planned cycles");
+      end
+      expect_grant(id, 1'b0);
+      expect_nack(second, ST_SELF_DEADLOCK);
+      void'(release_line(0, line));
+      wait_home(line);
+      case_end((gap == 1) ? "lock_after_own_grant" : "lock_one_after_own_grant", mark);
+    end
+
+    // The waiter's second lock follows the holder's release by one cycle at the bank, so it is
+    // decided in the cycle after the release hands it the line.
+    mark   = failures;
+    line   = make_addr(3, 34, 3004);
+    id     = lock(1, line);
+    wait_answer(id);
+    expect_grant(id, 1'b0);
+    second = lock(0, line);
+    wait_cycles(20);
+    expect_waiting(second);
+    start  = cycle + 4;
+    third  = release_line(1, line, 0, 0, start);
+    fourth = lock(0, line, start + 2);
+    wait_answer(second);
+    wait_answer(fourth);
+    expect_grant(second, 1'b1);
+    expect_nack(fourth, ST_SELF_DEADLOCK);
+    if (requests[fourth].answer_cycle <= requests[second].answer_cycle) begin
+      fail("self_deadlock: the nack left ahead of the grant decided before it");
+    end
     void'(release_line(0, line));
+    wait_home(line);
+    case_end("lock_after_handoff", mark);
+
+    // the last holder locks its line while the write-back is pending
+    mark   = failures;
+    line   = make_addr(0, 35, 3005);
+    id     = lock(2, line);
+    wait_answer(id);
+    expect_grant(id, 1'b0);
+    wb_mode = READY_LOW;
+    void'(release_line(2, line));
+    wait_cycles(30);
+    second = lock(2, line);
+    wait_cycles(30);
+    expect_waiting(second);
+    wb_mode = READY_ALWAYS;
+    wait_answer(second);
+    expect_grant(second, 1'b0);
+    check_latency("GRANT after a write-back", wb_last_cycle, requests[second].answer_cycle, WB_GRANT_LATENCY);
+    void'(release_line(2, line));
+    wait_home(line);
+    case_end("writeback_pending_lock", mark);
+
+    // a waiter that is not the holder locks the line again and joins the chain twice
+    mark   = failures;
+    line   = make_addr(1, 36, 3006);
+    id     = lock(0, line);
+    wait_answer(id);
+    expect_grant(id, 1'b0);
+    second = lock(3, line);
+    wait_cycles(20);
+    third  = lock(3, line);
+    wait_cycles(20);
+    expect_waiting(second);
+    expect_waiting(third);
+    void'(release_line(0, line));
+    wait_answer(second);
+    expect_grant(second, 1'b1);
+    wait_cycles(20);
+    expect_waiting(third);
+    void'(release_line(3, line));
     wait_answer(third);
     expect_grant(third, 1'b1);
-    void'(release_line(1, line));
+    void'(release_line(3, line));
+    wait_home(line);
+    case_end("waiter_lock", mark);
+
+    // The holder sends a lock and then its release, so the nack reaches it after the release
+    // was sent and the line is written back with the release's data.
+    mark   = failures;
+    line   = make_addr(2, 37, 3007);
+    id     = lock(1, line);
+    wait_answer(id);
+    expect_grant(id, 1'b0);
+    start  = cycle + 4;
+    second = lock(1, line, start);
+    third  = release_line(1, line, 0, 0, start + 1);
+    wait_answer(second);
+    expect_nack(second, ST_SELF_DEADLOCK);
+    if (requests[second].answer_cycle <= requests[third].sent_cycle) begin
+      fail("self_deadlock: the nack reached the agent before it sent its release");
+    end
     wait_home(line);
-    case_end("holder_relock_order", mark);
+    case_end("nack_after_release", mark);
+
+    // With the waiter array full, the holder's lock is still refused as self-deadlock, and
+    // another agent's lock as NO_WAITER.
+    mark   = failures;
+    line   = make_addr(3, 38, 3008);
+    id     = lock(0, line);
+    wait_answer(id);
+    expect_grant(id, 1'b0);
+    for (int index = 0; index < WAITERS - 1; index++) begin
+      waiters.push_back(lock(1 + index % (NUM_AGENTS - 1), line));
+    end
+    wait_sent();
+    wait_cycles(30);
+    foreach (waiters[index]) begin
+      expect_waiting(waiters[index]);
+    end
+    second = lock(0, line);
+    wait_answer(second);
+    expect_nack(second, ST_SELF_DEADLOCK);
+    third  = lock(1, line);
+    wait_answer(third);
+    expect_nack(third, ST_NO_WAITER);
+    drain(10000);
+    foreach (waiters[index]) begin
+      expect_grant(waiters[index], 1'b1);
+    end
+    case_end("holder_lock_waiters_full", mark);
+
+    // every self-deadlock nack counted as a request decided and a nack
+    write_register(REG_CTRL, '0);
+    counting = 1'b0;
+    for (int bank = 0; bank < NUM_BANKS; bank++) begin
+      base = REG_BANK + AXI_ADDR_W'(16 * bank);
+      for (int counter = 0; counter < 4; counter++) begin
+        read_register(base + AXI_ADDR_W'(4 * counter), value);
+        case (counter)
+          0:       expected = bench_requests[bank];
+          1:       expected = bench_grants[bank];
+          2:       expected = bench_nacks[bank];
+          default: expected = bench_writebacks[bank];
+        endcase
+        if (value != expected[AXI_DATA_W-1:0]) begin
+          fail($sformatf("self_deadlock: bank %0d counter %0d reads %0d, the agents saw %0d", bank, counter,
+                         value, expected));
+        end
+      end
+    end
   endtask
 
   // ----------------------------------------------------------------------------
@@ -4305,6 +4586,9 @@
     end
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
+    revision = "base";
+    void'($value$plusargs("revision=%s", revision));
+    self_deadlock_rule = revision == "eco";
     keep_going   = $test$plusargs("keep_going");
     trace        = $test$plusargs("trace");
     random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
@@ -4329,6 +4613,7 @@
       "workload":    test_workload();
       "random":      test_random();
       "contention":  test_contention();
+      "self_deadlock": test_self_deadlock();
       "limits":      test_limits();
       "errors":      test_errors();
       "writeback":   test_writeback();
