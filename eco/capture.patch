# ==============================================================================
# capture.patch : window spacing rule of release 1.1
# ==============================================================================
--- a/rtl/channel/capture.sv
+++ b/rtl/channel/capture.sv
@@ -119,6 +119,8 @@
   logic [5:0]  event_symbol  [2];
 
   // slots
+  localparam logic [10:0] OPEN_SPACING = 11'd768;
+
   logic [1:0]  slot_busy;
   logic [1:0]  slot_chain;
   logic [1:0]  slot_ghost;
@@ -163,7 +165,8 @@
   logic        begin_exact;
   logic        begin_slot;
   logic        slot_free;
-  logic        other_head;
+  logic        other_recent;
+  logic        slot_granted;
   logic        capture_ok;
   logic        open_any;
 
@@ -330,11 +333,14 @@
   // Window start decision
   // ---------------------------------------------------------------------------
   // A window starts from its plan on the sample at its start count and takes
-  // a free slot. It is opened when the ring half is free, run is set and the
-  // other slot is not still in its head. Otherwise it runs as a ghost that
-  // only counts samples, so that its successor is placed when it would have
-  // closed. With both slots busy, which only a new start count can cause, the
-  // window coasts at once.
+  // a free slot. It is opened when the ring half is free and run is set.
+  // Otherwise it runs as a ghost that only counts samples, so that its
+  // successor is placed when it would have closed.
+  //
+  // A window that starts fewer than 768 samples after an opened window that
+  // is still running coasts at once and takes no slot, like one that finds
+  // both slots busy. Only a new start count places windows so close, and
+  // the spacing keeps the next transform from waiting for the other half's.
   always_comb begin
     begin_window[0] = arrive_reached[0] & plan_valid[0];
     begin_window[1] = arrive_reached[1] & plan_valid[1] & ~begin_window[0];
@@ -343,9 +349,10 @@
     begin_exact     = arrive_exact[begin_chain];
     slot_free       = ~&slot_busy;
     begin_slot      = slot_busy[0];
-    other_head      = slot_busy[~begin_slot] & ~slot_ghost[~begin_slot]
-                    & (slot_index[~begin_slot] < {3'b000, slot_half_taper[~begin_slot], 1'b0});
-    capture_ok      = run & begin_exact & half_free[next_half] & slot_free & ~other_head;
+    other_recent    = slot_busy[~begin_slot] & ~slot_ghost[~begin_slot]
+                    & (slot_index[~begin_slot] < OPEN_SPACING);
+    slot_granted    = slot_free & ~other_recent;
+    capture_ok      = run & begin_exact & half_free[next_half] & slot_granted;
     open_any        = begin_any & capture_ok;
   end
 
@@ -521,7 +528,7 @@
       // window start
       if (begin_any) begin
         newest_chain <= begin_chain;
-        if (slot_free) begin
+        if (slot_granted) begin
           slot_busy[begin_slot]        <= 1'b1;
           slot_chain[begin_slot]       <= begin_chain;
           slot_ghost[begin_slot]       <= ~capture_ok;
