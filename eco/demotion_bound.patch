diff --git a/model/rfc_control.sv b/model/rfc_control.sv
index c7eb393..a792af2 100644
--- a/model/rfc_control.sv
+++ b/model/rfc_control.sv
@@ -70,6 +70,13 @@ package rfc_control;
   localparam bit STEP_IS_FILL[8] = '{0, 1, 1, 0, 1, 1, 0, 0};
   localparam int STEP_ENTRY[8] = '{0, 0, 1, 1, 2, 3, 2, 3};
 
+  // Bounds on a due demotion: the decisions that pass it, and its wait in cycles beyond those in
+  // which a fill was held off the cache write port. The engine stays busy after a decision for at
+  // most ENGINE_BUSY cycles beyond such port waits.
+  localparam int DEMOTION_PASSES = SLOTS - 1;
+  localparam int DEMOTION_WAIT = 51;
+  localparam int ENGINE_BUSY = 15;
+
   // A demotion that waited, for the longest-wait figures
   typedef struct {
     int wait_cycles;
@@ -77,9 +84,41 @@ package rfc_control;
     int slot;
     longint from;
     bit cancelled;
+    bit reset;
     int served;
+    int port_waits;
   } demotion_wait_t;
 
+  // The engine's longest busy time after one decision
+  typedef struct {
+    int cycles;
+    longint from;
+    int slot;
+    int port_waits;
+  } engine_busy_t;
+
+  // Slot decisions, as the directed tests read them back
+  localparam int DECISION_DEMOTION = 0;
+  localparam int DECISION_PROMOTION = 1;
+  localparam int DECISION_GIVE_UP = 2;
+  localparam int DECISION_LATE_DRAIN = 3;
+
+  typedef struct {
+    longint cycle;
+    int kind;
+    int slot;
+    int pointer;
+    logic [SLOTS-1:0] due;
+    bit promotion_possible;
+    bit give_up_possible;
+    int old_warp;
+    bit new_valid;
+    int new_warp;
+    int waited;
+    int passes;
+    int port_waits;
+  } decision_t;
+
   class control_model;
 
     // reset synchronizers (stage 2 is the synchronized reset)
@@ -257,9 +296,24 @@ package rfc_control;
     longint due_since[SLOTS];
     int served_since_stall[SLOTS];
     int served_since_due[SLOTS];
+    int port_waits_since_stall[SLOTS];
+    int port_waits_since_due[SLOTS];
+    bit passes_reported[SLOTS];
+    bit wait_reported[SLOTS];
     demotion_wait_t longest_stalled;
     demotion_wait_t longest_due;
 
+    // engine busy time per decision, the slot of the last decision, and the decisions themselves
+    longint busy_from;
+    int busy_slot;
+    int busy_port_waits;
+    engine_busy_t longest_busy;
+    int decision_slot;
+    decision_t decisions[$];
+
+    // broken rules, for the bench to report
+    string problems[$];
+
     function new();
       core_sync1 = 0;
       core_sync2 = 0;
@@ -289,8 +343,12 @@ package rfc_control;
       performed_cycle = -1;
       queue_pushes = 0;
       cycle = 0;
-      longest_stalled = '{wait_cycles: -1, warp: -1, slot: -1, from: -1, cancelled: 0, served: 0};
+      longest_stalled = '{wait_cycles: -1, warp: -1, slot: -1, from: -1, cancelled: 0, reset: 0, served: 0,
+                          port_waits: 0};
       longest_due = longest_stalled;
+      longest_busy = '{cycles: -1, from: -1, slot: -1, port_waits: 0};
+      busy_from = -1;
+      decision_slot = -1;
       for (int w = 0; w < WARPS; w++) begin
         wset[w] = '0;
         sb_row[w] = '0;
@@ -547,6 +605,7 @@ package rfc_control;
       int fill_entry;
       int fill_reg_now;
       bit fills_done;
+      bit port_wait;
       bit unresolved_next;
       bit fill_ok;
       logic [3:0] rmw_read;
@@ -730,17 +789,21 @@ package rfc_control;
           idle[s] = 0;
         end
       end
+      // round-robin from the slot after the engine's last decision
       demote_any = 0;
       demote_slot = 0;
+      for (int k = SLOTS; k >= 1; k--) begin
+        int s = (swap_slot + k) % SLOTS;
+        if (demotable[s]) begin
+          demote_any = 1;
+          demote_slot = s;
+        end
+      end
       empty_any = 0;
       empty_slot = 0;
       idle_any = 0;
       idle_slot = 0;
       for (int s = SLOTS - 1; s >= 0; s--) begin
-        if (demotable[s]) begin
-          demote_any = 1;
-          demote_slot = s;
-        end
         if (!slot_valid[s]) begin
           empty_any = 1;
           empty_slot = s;
@@ -1001,8 +1064,19 @@ package rfc_control;
                              || bank_busy[b];
       detector_active[SWAP_DETECTOR] = load_event || work_waiting || swap_start || late_start || !engine_idle;
 
-      if (rst)
-        account_demotions(demotable, swap_start && demote_any ? demote_slot : -1, swap_start || late_start);
+      // waits, the engine's busy time and the decision log
+      port_wait = arrive_blocked || (fill_wait && !wait_lands);
+      if (rst) begin
+        if (swap_start || late_start)
+          log_decision(!swap_start ? DECISION_LATE_DRAIN
+                                   : demote_any ? DECISION_DEMOTION : empty_any ? DECISION_PROMOTION : DECISION_GIVE_UP,
+                       start_slot, demotable, empty_any && candidate_ok, idle_any && candidate_ok,
+                       start_old_valid ? start_old_warp : -1, start_new_valid, start_new_warp);
+        account_demotions(demotable, swap_start && demote_any ? demote_slot : -1, swap_start || late_start, port_wait);
+        account_engine(swap_start || late_start, start_slot, engine_idle, port_wait);
+      end else begin
+        end_waits_at_reset();
+      end
 
       // values that the edge reads after their own registers have changed
       ack_next = perform || (core_ack && req_level);
@@ -1429,45 +1503,140 @@ package rfc_control;
       return data[3:0];
     endfunction
 
-    // A demotion waits until it is decided or the warp's wake cancels it. Each decision of the engine
-    // in the meantime counts as served before it.
-    function void account_demotions(bit demotable[SLOTS], int demoted_slot, bit decision);
+    // A demotion waits until it is decided, the warp's wake cancels it, or a core reset. Each decision
+    // of the engine in the meantime passes it, and each cycle in which a fill is held off the write
+    // port extends its bound by one. The bounds are checked in every cycle in which it is due, so a
+    // wait that a cancel or a reset ends is held to them too.
+    function void account_demotions(bit demotable[SLOTS], int demoted_slot, bit decision, bit port_wait);
+      if (demoted_slot >= 0 && demoted_slot != next_due(demotable))
+        problems.push_back($sformatf("demotion of slot %0d decided, the slot after %0d that is due first is %0d",
+                                     demoted_slot, swap_slot, next_due(demotable)));
       for (int s = 0; s < SLOTS; s++) begin
         bit stalled = slot_valid[s] && far_count[slot_warp[s]] != 0;
         bit ends = demoted_slot == s || !stalled;
         if (stalled && stalled_since[s] < 0) begin
           stalled_since[s] = cycle;
           served_since_stall[s] = 0;
+          port_waits_since_stall[s] = 0;
         end
         if (demotable[s] && due_since[s] < 0) begin
           due_since[s] = cycle;
           served_since_due[s] = 0;
+          port_waits_since_due[s] = 0;
+          passes_reported[s] = 0;
+          wait_reported[s] = 0;
         end
         if (stalled_since[s] >= 0) begin
           if (ends) begin
-            keep_longer(longest_stalled, cycle - stalled_since[s], s, stalled_since[s], demoted_slot != s,
-                        served_since_stall[s]);
+            keep_longer(longest_stalled, cycle - stalled_since[s], s, stalled_since[s], demoted_slot != s, 0,
+                        served_since_stall[s], port_waits_since_stall[s]);
             stalled_since[s] = -1;
-          end else if (decision) begin
-            served_since_stall[s]++;
+          end else begin
+            served_since_stall[s] += int'(decision);
+            port_waits_since_stall[s] += int'(port_wait);
           end
         end
         if (due_since[s] >= 0) begin
+          if (demotable[s])
+            check_wait(s);
           if (ends || !demotable[s]) begin
-            keep_longer(longest_due, cycle - due_since[s], s, due_since[s], demoted_slot != s, served_since_due[s]);
+            keep_longer(longest_due, cycle - due_since[s], s, due_since[s], demoted_slot != s, 0, served_since_due[s],
+                        port_waits_since_due[s]);
             due_since[s] = -1;
-          end else if (decision) begin
-            served_since_due[s]++;
+          end else begin
+            served_since_due[s] += int'(decision);
+            port_waits_since_due[s] += int'(port_wait);
           end
         end
       end
     endfunction
 
+    // the first due slot after the engine's last decision, or -1
+    function int next_due(bit demotable[SLOTS]);
+      for (int k = 1; k <= SLOTS; k++)
+        if (demotable[(swap_slot + k) % SLOTS])
+          return (swap_slot + k) % SLOTS;
+      return -1;
+    endfunction
+
+    function void check_wait(int s);
+      longint waited = cycle - due_since[s];
+      if (served_since_due[s] > DEMOTION_PASSES && !passes_reported[s]) begin
+        problems.push_back($sformatf("demotion of warp %0d in slot %0d, due since cycle %0d, passed by %0d decisions",
+                                     slot_warp[s], s, due_since[s], served_since_due[s]));
+        passes_reported[s] = 1;
+      end
+      if (waited > DEMOTION_WAIT + port_waits_since_due[s] && !wait_reported[s]) begin
+        problems.push_back($sformatf("demotion of warp %0d in slot %0d due for %0d cycles, the bound is %0d + %0d",
+                                     slot_warp[s], s, waited, DEMOTION_WAIT, port_waits_since_due[s]));
+        wait_reported[s] = 1;
+      end
+    endfunction
+
+    // A core reset ends every wait without a decision, and the engine's work with it.
+    function void end_waits_at_reset();
+      for (int s = 0; s < SLOTS; s++) begin
+        if (stalled_since[s] >= 0)
+          keep_longer(longest_stalled, cycle - stalled_since[s], s, stalled_since[s], 0, 1, served_since_stall[s],
+                      port_waits_since_stall[s]);
+        if (due_since[s] >= 0)
+          keep_longer(longest_due, cycle - due_since[s], s, due_since[s], 0, 1, served_since_due[s],
+                      port_waits_since_due[s]);
+        stalled_since[s] = -1;
+        due_since[s] = -1;
+      end
+      busy_from = -1;
+    endfunction
+
+    // The engine's pointer is the slot of its last decision of any kind. Its busy time runs from a
+    // decision to the first cycle in which it is idle again.
+    function void account_engine(bit decision, int slot, bit idle_now, bit port_wait);
+      longint busy;
+      if (decision_slot >= 0 && swap_slot != decision_slot)
+        problems.push_back($sformatf("engine pointer at slot %0d, the last decision was in slot %0d", swap_slot,
+                                     decision_slot));
+      if (busy_from >= 0) begin
+        if (idle_now) begin
+          busy = cycle - busy_from;
+          if (busy > ENGINE_BUSY + busy_port_waits)
+            problems.push_back($sformatf("engine busy for %0d cycles after the decision in cycle %0d, the bound is %0d + %0d",
+                                         busy, busy_from, ENGINE_BUSY, busy_port_waits));
+          if (busy > longest_busy.cycles)
+            longest_busy = '{cycles: int'(busy), from: busy_from, slot: busy_slot, port_waits: busy_port_waits};
+          busy_from = -1;
+        end else begin
+          busy_port_waits += int'(port_wait);
+        end
+      end
+      if (decision) begin
+        busy_from = cycle;
+        busy_slot = slot;
+        busy_port_waits = 0;
+        decision_slot = slot;
+      end
+    endfunction
+
+    function void log_decision(int kind, int slot, bit demotable[SLOTS], bit promotion_possible, bit give_up_possible,
+                               int old_warp, bit new_valid, int new_warp);
+      logic [SLOTS-1:0] due;
+      bit waiting = kind == DECISION_DEMOTION && due_since[slot] >= 0;
+      for (int s = 0; s < SLOTS; s++)
+        due[s] = demotable[s];
+      decisions.push_back('{cycle: cycle, kind: kind, slot: slot, pointer: swap_slot, due: due,
+                            promotion_possible: promotion_possible, give_up_possible: give_up_possible,
+                            old_warp: old_warp, new_valid: new_valid, new_warp: new_warp,
+                            waited: waiting ? int'(cycle - due_since[slot]) : 0,
+                            passes: waiting ? served_since_due[slot] : 0,
+                            port_waits: waiting ? port_waits_since_due[slot] : 0});
+      if (decisions.size() > 64)
+        void'(decisions.pop_front());
+    endfunction
+
     function void keep_longer(ref demotion_wait_t longest, input longint wait_cycles, int slot, longint from, bit cancelled,
-                              int served);
+                              bit reset, int served, int port_waits);
       if (wait_cycles > longest.wait_cycles)
         longest = '{wait_cycles: int'(wait_cycles), warp: slot_warp[slot], slot: slot, from: from, cancelled: cancelled,
-                    served: served};
+                    reset: reset, served: served, port_waits: port_waits};
     endfunction
 
   endclass
diff --git a/rtl/rfc_sched.sv b/rtl/rfc_sched.sv
index 0e32672..deab5b7 100644
--- a/rtl/rfc_sched.sv
+++ b/rtl/rfc_sched.sv
@@ -264,6 +264,8 @@ module rfc_sched #(
   logic [ACTIVE_WARPS-1:0]               demotable;
   logic                                  demote_any;
   logic [SLOT_BITS-1:0]                  demote_slot;
+  logic [SLOT_BITS-1:0]                  engine_slot;
+  logic [ACTIVE_WARPS-1:0][SLOT_BITS-1:0] first_due;
   logic                                  empty_any;
   logic [SLOT_BITS-1:0]                  empty_slot;
   logic [ACTIVE_WARPS-1:0]               idle;
@@ -795,17 +797,11 @@ module rfc_sched #(
         idle[s] = 1'b0;
       end
     end
-    demote_any = 1'b0;
-    demote_slot = '0;
     empty_any = 1'b0;
     empty_slot = '0;
     idle_any = 1'b0;
     idle_slot = '0;
     for (int s = ACTIVE_WARPS - 1; s >= 0; s--) begin
-      if (demotable[s]) begin
-        demote_any = 1'b1;
-        demote_slot = SLOT_BITS'(s);
-      end
       if (!slot_valid_q[s]) begin
         empty_any = 1'b1;
         empty_slot = SLOT_BITS'(s);
@@ -817,6 +813,26 @@ module rfc_sched #(
     end
   end
 
+  // Due demotions are served round-robin from the slot after the engine's last decision, whose
+  // slot the landing entry's upper bits hold at all times. While one is due no other kind of
+  // decision is taken, so it is passed by at most ACTIVE_WARPS-1 others. The first due slot after
+  // each possible engine slot is found from the due flags alone, and the engine slot, a flop,
+  // only selects among them, so the rotation adds one multiplexer to the decision path.
+  assign engine_slot = fill_land_entry[ENTRY_BITS-1:2];
+  assign demote_any = |demotable;
+
+  always_comb begin
+    for (int last = 0; last < ACTIVE_WARPS; last++) begin
+      first_due[last] = SLOT_BITS'(last);
+      for (int k = ACTIVE_WARPS - 1; k >= 1; k--) begin
+        if (demotable[(last + k) % ACTIVE_WARPS])
+          first_due[last] = SLOT_BITS'((last + k) % ACTIVE_WARPS);
+      end
+    end
+  end
+
+  assign demote_slot = first_due[engine_slot];
+
   // An idle warp gives up its slot only to a ready pending warp, which always holds an operation.
   assign candidate_ok = candidate_valid_q && list_valid_q && (list_warp_q == candidate_q) && ready_now[candidate_q];
   assign yield_now = !demote_any && !empty_any && idle_any;
diff --git a/tb/breithorn_rfc_tb.sv b/tb/breithorn_rfc_tb.sv
index e57f861..a696b9f 100644
--- a/tb/breithorn_rfc_tb.sv
+++ b/tb/breithorn_rfc_tb.sv
@@ -205,21 +205,34 @@ module breithorn_rfc_tb;
     $finish;
   endfunction
 
-  // The longest waits of a demotion, from the stall and from the cycle in which it is due
+  // The longest waits of a demotion, from the stall and from the cycle in which it is due, and the
+  // engine's longest busy time after one decision
   function automatic void report_demotion_waits();
+    rfc_control::engine_busy_t busy = model.control.longest_busy;
     report_demotion_wait("demotion_after_stall", "after its stall", model.control.longest_stalled);
     report_demotion_wait("demotion_wait", "once due", model.control.longest_due);
+    if (busy.cycles < 0)
+      return;
+    $display("FIGURE engine_busy_cycles %0d", busy.cycles);
+    $display("longest engine busy time: %0d cycles after the decision in cycle %0d in slot %0d, %0d with a fill held off the write port",
+             busy.cycles, busy.from, busy.slot, busy.port_waits);
   endfunction
 
   function automatic void report_demotion_wait(string name, string what, rfc_control::demotion_wait_t longest);
+    string ending;
     if (longest.wait_cycles < 0) begin
       $display("no demotion waited %0s in this run", what);
       return;
     end
+    ending = "demoted";
+    if (longest.reset)
+      ending = "ended by a core reset";
+    else if (longest.cancelled)
+      ending = "cancelled by its wake";
     $display("FIGURE %0s %0d", name, longest.wait_cycles);
-    $display("longest wait %0s: warp %0d in slot %0d from cycle %0d, %0s after %0d cycles, %0d other decisions meanwhile",
-             what, longest.warp, longest.slot, longest.from, longest.cancelled ? "cancelled by its wake" : "demoted",
-             longest.wait_cycles, longest.served);
+    $display("longest wait %0s: warp %0d in slot %0d from cycle %0d, %0s after %0d cycles, %0d other decisions meanwhile, %0d with a fill held off the write port",
+             what, longest.warp, longest.slot, longest.from, ending, longest.wait_cycles, longest.served,
+             longest.port_waits);
   endfunction
 
   // Scan stays off in every run
@@ -275,6 +288,9 @@ module breithorn_rfc_tb;
                               {issue_type, issue_src_a, issue_src_b, issue_dst, issue_rd_a, issue_rd_b, issue_wr},
                               ld_stall_valid, int'(ld_stall_warp), ld_wake_valid, int'(ld_wake_warp), ld_drained,
                               wb_valid, int'(wb_warp), int'(wb_reg), wb_mask, $realtime);
+    if (model != null)
+      while (model.control.problems.size() != 0)
+        fail(model.control.problems.pop_front());
     commit(core_rst_n && high_edges >= 2);
     if (core_rst_n && high_edges >= 1 && model != null)
       model.drained(ld_drained, cycle);
@@ -1096,6 +1112,7 @@ module breithorn_rfc_tb;
     `include "breithorn_rfc_tests.svh"
     `include "review_checks.svh"
     `include "mutant_checks.svh"
+    `include "demotion_checks.svh"
   endclass
 
   bench_runs runs;
@@ -1178,6 +1195,7 @@ module breithorn_rfc_tb;
       "slow_lanes": runs.test_slow_lanes();
       "fill_pressure": runs.test_fill_pressure();
       "demotion_order": runs.test_demotion_order();
+      "demotion_bound": runs.demotion_bound();
       "review_checks": runs.review_checks();
       "slow_core_cfg_resets", "clears_every_register", "fill_checks", "order_after_empty_slots", "held_demotions": ;
       default: fail($sformatf("unknown test %s", test_name));
diff --git a/tb/breithorn_rfc_tests.svh b/tb/breithorn_rfc_tests.svh
index 75c2d2d..de9373d 100644
--- a/tb/breithorn_rfc_tests.svh
+++ b/tb/breithorn_rfc_tests.svh
@@ -1097,13 +1097,16 @@
       pending_stalls();
       loads_demote_everywhere();
       demotion_order();
+      demotion_bound();
     endtask
 
-    // Demotions are served lowest slot first. Warps 0 to 3 stall together in slots 0 to 3, and each
-    // pending warp that takes slot 0, 1 or 2 stalls there in turn, so the demotion of warp 3 waits
-    // until no pending warp with work is left. STATUS shows when warp 3 leaves, and the model how
-    // long its demotion was due.
+    // Due demotions are served round-robin from the slot after the engine's last decision. Warps 0
+    // to 3 stall together in slots 0 to 3, and each pending warp that takes a slot stalls there in
+    // turn. Under a lowest-slot-first order the demotion of warp 3 would wait until no pending warp
+    // with work is left; here it is passed by at most three decisions, so STATUS shows warp 3 gone
+    // while pending warps with work have not started. The model tells how long it was due.
     task demotion_order();
+      rfc_control::decision_t found[$];
       rfc_op first[WARPS];
       rfc_op op;
       logic [31:0] status;
@@ -1129,6 +1132,7 @@
         end
         push(yield_op(w, 30, 900));
       end
+      model.control.decisions.delete();
 
       fork
         while (decided < 0 && reads <= 100) begin
@@ -1154,8 +1158,17 @@
       join
       status_watch = 1;
       note($sformatf("warp 3 was demoted %0d cycles after it was due, in cycle %0d", decided - due, decided));
-      if (waiting != 0)
-        fail($sformatf("warp 3 left slot 3 while %0d pending warps with work had not started", waiting));
+      if (waiting == 0)
+        fail("warp 3 left slot 3 only after every pending warp with work had started");
+      demotions_logged(found);
+      while (found.size() != 0 && found[0].old_warp != 3)
+        void'(found.pop_front());
+      if (found.size() == 0)
+        fail("no demotion of warp 3 in the model's log");
+      else if (found[0].passes > SLOTS - 1 || found[0].waited > 51 + found[0].port_waits)
+        fail($sformatf("warp 3 demoted after %0d passes and %0d cycles, %0d with a fill held off the write port",
+                       found[0].passes, found[0].waited, found[0].port_waits));
+      check_demotion_rule("demotion_order");
       wait_quiet(6000);
     endtask
 
diff --git a/tb/demotion_checks.svh b/tb/demotion_checks.svh
new file mode 100644
index 0000000..030be6f
--- /dev/null
+++ b/tb/demotion_checks.svh
@@ -0,0 +1,330 @@
+// Directed checks of the round-robin demotion order and its bound, included into the class of timed steps
+
+    // Decisions from the model's log
+
+    function void demotions_logged(ref rfc_control::decision_t found[$]);
+      found.delete();
+      foreach (model.control.decisions[i])
+        if (model.control.decisions[i].kind == rfc_control::DECISION_DEMOTION)
+          found.push_back(model.control.decisions[i]);
+    endfunction
+
+    task wait_demotions(int count, int limit = 600);
+      rfc_control::decision_t found[$];
+      int waited = 0;
+      demotions_logged(found);
+      while (found.size() < count) begin
+        @(core_tick);
+        if (++waited > limit) begin
+          fail($sformatf("%0d of %0d demotions decided in %0d cycles", found.size(), count, limit));
+          return;
+        end
+        demotions_logged(found);
+      end
+    endtask
+
+    // The slot after the pointer that is due first
+    function int first_due(int pointer, logic [3:0] due);
+      for (int k = 1; k <= SLOTS; k++)
+        if (due[(pointer + k) % SLOTS])
+          return (pointer + k) % SLOTS;
+      return -1;
+    endfunction
+
+    // Every demotion in the log goes to the first due slot after the engine's last decision, and is
+    // passed by at most three decisions and due for at most 51 cycles beyond the write-port waits.
+    function void check_demotion_rule(string what);
+      rfc_control::decision_t item;
+      foreach (model.control.decisions[i]) begin
+        item = model.control.decisions[i];
+        if (item.kind != rfc_control::DECISION_DEMOTION)
+          continue;
+        if (item.slot != first_due(item.pointer, item.due))
+          fail($sformatf("%s: slot %0d demoted in cycle %0d with slots %b due after slot %0d", what, item.slot,
+                         item.cycle, item.due, item.pointer));
+        if (item.passes > SLOTS - 1 || item.waited > 51 + item.port_waits)
+          fail($sformatf("%s: slot %0d demoted in cycle %0d after %0d cycles and %0d passes, %0d write-port waits",
+                         what, item.slot, item.cycle, item.waited, item.passes, item.port_waits));
+      end
+    endfunction
+
+    // The demotions logged, by slot and with their passes, against the expected ones
+    function void expect_demotions(int slots[$], int passes[$], string what);
+      rfc_control::decision_t found[$];
+      demotions_logged(found);
+      if (found.size() != slots.size()) begin
+        fail($sformatf("%s: %0d demotions decided, expected %0d", what, found.size(), slots.size()));
+        return;
+      end
+      foreach (slots[i]) begin
+        if (found[i].slot != slots[i] || found[i].passes != passes[i])
+          fail($sformatf("%s: demotion %0d in slot %0d after %0d passes (cycle %0d), expected slot %0d after %0d",
+                         what, i, found[i].slot, found[i].passes, found[i].cycle, slots[i], passes[i]));
+        if (found[i].waited > 51 + found[i].port_waits)
+          fail($sformatf("%s: slot %0d waited %0d cycles with %0d write-port waits", what, found[i].slot,
+                         found[i].waited, found[i].port_waits));
+      end
+      check_demotion_rule(what);
+    endfunction
+
+    // Wakes for every far load still counted, then the work of the round
+    task wake_all();
+      for (int w = 0; w < WARPS; w++)
+        for (int k = 0; k < model.far_count[w]; k++)
+          raw_event(EVENT_WAKE, w, cycle + 1 + 8 * w + k);
+      cycles(8 * WARPS + 8);
+      unpark_all();
+      wait_rotating();
+    endtask
+
+    // Warps 0 to 3 take slots 0 to 3 with r0 to r3 written, and all but the warp in slot p hold a
+    // result to their cached r0. Warp 4 then takes slot p from the idle warp there, so the engine's
+    // last decision is in slot p. Warp 4 caches four registers and its operation has no result.
+    task pointer_setup(int p, output longint decided);
+      rfc_control::decision_t item;
+      int waited = 0;
+      fresh_core();
+      for (int w = 0; w < 5; w++)
+        set_wset(w, 32'hF);
+      for (int w = 0; w < 4; w++) begin
+        for (int r = 0; r < 4; r++)
+          push(write_op(w, r));
+        wait_quiet();
+      end
+      for (int w = 0; w < 4; w++)
+        if (w != p)
+          park(w, 0);
+      model.control.decisions.delete();
+      push(make_op(4, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
+      while (model.control.decisions.size() == 0 && waited < 200) begin
+        @(core_tick);
+        waited++;
+      end
+      decided = -1;
+      if (model.control.decisions.size() == 0) begin
+        fail($sformatf("warp 4 never took slot %0d", p));
+        return;
+      end
+      item = model.control.decisions[0];
+      decided = item.cycle;
+      if (item.kind != rfc_control::DECISION_GIVE_UP || item.slot != p || item.new_warp != 4)
+        fail($sformatf("first decision of kind %0d in slot %0d for warp %0d, expected warp 4 taking slot %0d",
+                       item.kind, item.slot, item.new_warp, p));
+    endtask
+
+    // While the engine swaps warp 4 into slot p, warp 4 stalls and the three others stall and get
+    // their results back, so that all four slots are due when the engine is next idle.
+    task stall_all(int p);
+      longint base = cycle;
+      int k = 0;
+      raw_event(EVENT_STALL, 4, base + 1);
+      for (int w = 0; w < 4; w++) begin
+        if (w == p)
+          continue;
+        parked_mask[w] = 1'b0;
+        raw_event(EVENT_WB, w, base + 1 + k, parked[w].dst);
+        raw_event(EVENT_STALL, w, base + 2 + k);
+        k++;
+      end
+    endtask
+
+    // All four slots due at once with the engine's last decision in slot p. They are served from
+    // slot p+1 on, and the one in slot p is passed by the other three. With a wake, the warp in slot
+    // p+2 has its count back at zero in the cycle in which its demotion would be decided (cancel: it
+    // keeps its slot, and slot p+3 is decided in that cycle), or one cycle after (it is demoted). The
+    // first demotion drains four registers and brings no warp in, so the engine is idle again after
+    // 6 cycles.
+    task all_due_round(int p, int wake);
+      rfc_control::decision_t found[$];
+      longint decided;
+      int order[$];
+      int passes[$];
+      int woken = (p + 2) % SLOTS;
+      string what = $sformatf("all four due after slot %0d", p);
+
+      if (wake == 1)
+        what = {what, ", wake seen in the decision cycle"};
+      else if (wake == 2)
+        what = {what, ", wake seen a cycle late"};
+      pointer_setup(p, decided);
+      stall_all(p);
+      wait_demotions(1);
+      demotions_logged(found);
+      if (found.size() != 0 && found[0].due != 4'hF)
+        fail($sformatf("%s: slots %b due at the first demotion, expected all four", what, found[0].due));
+      if (wake != 0 && found.size() != 0)
+        raw_event(EVENT_WAKE, model.warp_in_slot(woken), found[0].cycle + 6 - 3 + wake);
+      for (int k = 1; k <= SLOTS; k++) begin
+        if (wake == 1 && (p + k) % SLOTS == woken)
+          continue;
+        order.push_back((p + k) % SLOTS);
+        passes.push_back(passes.size());
+      end
+      wait_demotions(order.size());
+      cycles(20);
+      demotions_logged(found);
+      if (found.size() > 1 && found[1].cycle != found[0].cycle + 6)
+        fail($sformatf("%s: second demotion %0d cycles after the first, a swap of four drains takes 6", what,
+                       found[1].cycle - found[0].cycle));
+      if (wake == 1 && found.size() > 1 && found[1].due[woken])
+        fail($sformatf("%s: slot %0d still due in the cycle of its wake", what, woken));
+      expect_demotions(order, passes, what);
+      if (found.size() != 0)
+        note($sformatf("%s: slot %0d demoted %0d cycles after it was due, %0d passes", what, found[found.size() - 1].slot,
+                       found[found.size() - 1].waited, found[found.size() - 1].passes));
+      wake_all();
+    endtask
+
+    // A due demotion competes with a promotion into an empty slot (if empty) and with an idle warp's
+    // give-up. Warp 8's first operation is taken in k+1, so a promotion is possible from k+5, which
+    // is the first cycle that sees the stall of warp 2 at the port in k+3. Warp 0 holds a result and
+    // a far load, so the engine keeps its clock. The demotion goes first, then the promotion into the
+    // empty slot 3, then warp 1 gives up slot 1.
+    task competing_decisions(bit empty);
+      rfc_control::decision_t item;
+      int kinds[$];
+      int slots[$];
+      int warps[$];
+      longint k;
+      string what = "demotion against a give-up";
+
+      if (empty)
+        what = "demotion against a promotion and a give-up";
+      fresh_core();
+      for (int w = 0; w < 4; w++) begin
+        set_wset(w, 32'hF);
+        for (int r = 0; r < 4; r++)
+          push(write_op(w, r));
+        wait_quiet();
+      end
+      park(0, 0);
+      park(1, 0);
+      park(2, 0);
+      if (empty) begin
+        raw_event(EVENT_STALL, 3, cycle + 1);
+        cycles(20);
+        if (model.slot_of(3) >= 0)
+          fail($sformatf("%s: warp 3 kept slot 3 after its far load", what));
+      end else begin
+        park(3, 0);
+      end
+      unpark(1);
+      unpark(2);
+      cycles(10);
+      raw_event(EVENT_STALL, 0, cycle + 1);
+      cycles(6);
+      model.control.decisions.delete();
+
+      k = cycle;
+      push(make_op(8, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
+      raw_event(EVENT_STALL, 2, k + 3);
+      cycles(2);
+      push(make_op(9, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
+      cycles(2);
+      push(make_op(10, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
+      kinds = empty ? '{rfc_control::DECISION_DEMOTION, rfc_control::DECISION_PROMOTION, rfc_control::DECISION_GIVE_UP}
+                    : '{rfc_control::DECISION_DEMOTION, rfc_control::DECISION_GIVE_UP};
+      slots = empty ? '{2, 3, 1} : '{2, 1};
+      warps = empty ? '{8, 9, 10} : '{8, 9};
+      for (int waited = 0; model.control.decisions.size() < kinds.size() && waited < 300; waited++)
+        @(core_tick);
+      if (model.control.decisions.size() < kinds.size()) begin
+        fail($sformatf("%s: %0d decisions, expected %0d", what, model.control.decisions.size(), kinds.size()));
+      end else begin
+        item = model.control.decisions[0];
+        if (item.cycle != k + 5 || !item.due[2] || !item.give_up_possible || item.promotion_possible != empty)
+          fail($sformatf("%s: first decision in cycle %0d with slots %b due, promotion %0d, give-up %0d, expected all in cycle %0d",
+                         what, item.cycle, item.due, item.promotion_possible, item.give_up_possible, k + 5));
+        foreach (kinds[i]) begin
+          item = model.control.decisions[i];
+          if (item.kind != kinds[i] || item.slot != slots[i] || !item.new_valid || item.new_warp != warps[i])
+            fail($sformatf("%s: decision %0d of kind %0d in slot %0d for warp %0d, expected kind %0d in slot %0d for warp %0d",
+                           what, i, item.kind, item.slot, item.new_warp, kinds[i], slots[i], warps[i]));
+        end
+      end
+      check_demotion_rule(what);
+      wake_all();
+    endtask
+
+    // A stall first seen in the cycle in which another slot's demotion is decided joins the due
+    // slots in that cycle. The pointer is slot 1, so slot 3 comes before slot 0. Warp `held` is due
+    // from W+4, when its result to a cached register written in W is clear, and warp `late` stalls at
+    // the port in W+2. The first in the order is decided in W+4 and the other is passed once.
+    task stall_in_decision_cycle(int held, int late);
+      rfc_control::decision_t found[$];
+      longint decided;
+      longint written;
+      int first;
+      string what = $sformatf("slot %0d due in the decision cycle of slot %0d", late, held);
+
+      pointer_setup(1, decided);
+      wait_quiet(4000, 30, 16'h000D);
+      unpark(late);
+      cycles(10);
+      raw_event(EVENT_STALL, held, cycle + 1);
+      cycles(6);
+      model.control.decisions.delete();
+      written = cycle + 2;
+      parked_mask[held] = 1'b0;
+      raw_event(EVENT_WB, held, written, parked[held].dst);
+      raw_event(EVENT_STALL, late, written + 2);
+      wait_demotions(2);
+      demotions_logged(found);
+      first = first_due(1, (4'd1 << held) | (4'd1 << late));
+      if (found.size() != 0 && (found[0].cycle != written + 4 || found[0].due != ((4'd1 << held) | (4'd1 << late))))
+        fail($sformatf("%s: first demotion in cycle %0d with slots %b due, expected both in cycle %0d", what,
+                       found[0].cycle, found[0].due, written + 4));
+      expect_demotions('{first, first == held ? late : held}, '{0, 1}, what);
+      wake_all();
+    endtask
+
+    // A core reset while demotions wait ends their waits. After it warps 0 to 3 are promoted into
+    // slots 0 to 3, and the demotion of warp 1 that follows is passed by none of those promotions.
+    task reset_while_waiting();
+      rfc_control::decision_t found[$];
+      longint decided;
+      int waiting = 0;
+
+      pointer_setup(1, decided);
+      stall_all(1);
+      wait_demotions(1);
+      cycles(3);
+      for (int s = 0; s < SLOTS; s++)
+        waiting += int'(model.control.due_since[s] >= 0);
+      if (waiting != 3)
+        fail($sformatf("%0d demotions wait at the core reset, expected 3", waiting));
+      core_reset(3, 0.3);
+      wait_core_running();
+      cycles(4);
+      for (int s = 0; s < SLOTS; s++)
+        if (model.control.due_since[s] >= 0)
+          fail($sformatf("slot %0d still waits after a core reset", s));
+      model.control.decisions.delete();
+      for (int w = 0; w < 4; w++) begin
+        push(make_op(w, OP_OTHER, 0, 1'b0, 0, 1'b0, 0, 1'b0));
+        wait_quiet();
+        park(w, 29);
+      end
+      unpark(1);
+      cycles(10);
+      raw_event(EVENT_STALL, 1, cycle + 1);
+      wait_demotions(1);
+      cycles(10);
+      expect_demotions('{1}, '{0}, "first demotion after a core reset");
+      demotions_logged(found);
+      if (found.size() != 0 && found[0].waited != 0)
+        fail($sformatf("warp 1 waited %0d cycles after a core reset with the engine idle", found[0].waited));
+      wake_all();
+    endtask
+
+    task demotion_bound();
+      for (int p = 0; p < SLOTS; p++)
+        all_due_round(p, 0);
+      all_due_round(1, 1);
+      all_due_round(1, 2);
+      competing_decisions(1'b1);
+      competing_decisions(1'b0);
+      stall_in_decision_cycle(0, 3);
+      stall_in_decision_cycle(3, 0);
+      reset_while_waiting();
+    endtask
