diff --git a/model/rfc_control.sv b/model/rfc_control.sv
index c7eb393..bbcbfc5 100644
--- a/model/rfc_control.sv
+++ b/model/rfc_control.sv
@@ -730,17 +730,21 @@ package rfc_control;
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
diff --git a/rtl/rfc_sched.sv b/rtl/rfc_sched.sv
index 0e32672..d48cb4d 100644
--- a/rtl/rfc_sched.sv
+++ b/rtl/rfc_sched.sv
@@ -264,6 +264,7 @@ module rfc_sched #(
   logic [ACTIVE_WARPS-1:0]               demotable;
   logic                                  demote_any;
   logic [SLOT_BITS-1:0]                  demote_slot;
+  logic [SLOT_BITS-1:0]                  engine_slot;
   logic                                  empty_any;
   logic [SLOT_BITS-1:0]                  empty_slot;
   logic [ACTIVE_WARPS-1:0]               idle;
@@ -795,17 +796,11 @@ module rfc_sched #(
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
@@ -817,6 +812,22 @@ module rfc_sched #(
     end
   end
 
+  // Due demotions are served round-robin from the slot after the engine's last decision, whose
+  // slot the landing entry's upper bits hold at all times. While one is due no other kind of
+  // decision is taken, so it is passed by at most ACTIVE_WARPS-1 others.
+  assign engine_slot = fill_land_entry[ENTRY_BITS-1:2];
+  assign demote_any = |demotable;
+
+  always_comb begin
+    demote_slot = '0;
+    for (int k = ACTIVE_WARPS; k >= 1; k--) begin
+      logic [SLOT_BITS-1:0] slot;
+      slot = engine_slot + SLOT_BITS'(k);
+      if (demotable[slot])
+        demote_slot = slot;
+    end
+  end
+
   // An idle warp gives up its slot only to a ready pending warp, which always holds an operation.
   assign candidate_ok = candidate_valid_q && list_valid_q && (list_warp_q == candidate_q) && ready_now[candidate_q];
   assign yield_now = !demote_any && !empty_any && idle_any;
