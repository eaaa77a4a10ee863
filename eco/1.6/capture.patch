diff -ruN a/rtl/channel/capture.sv b/rtl/channel/capture.sv
--- a/rtl/channel/capture.sv
+++ b/rtl/channel/capture.sv
@@ -12,6 +12,7 @@
   input  logic [31:0] sample_iq,
   input  logic [31:0] sample_count,
   input  logic        sample_reset,
+  input  logic        link_reset,
 
   input  logic        run,
   input  logic [7:0]  taper_length,
@@ -50,6 +51,7 @@
   // Local reset
   // ---------------------------------------------------------------------------
   // A sample reset clears windows, placement and tracker like a core reset.
+  // The start count follows the link reset, which is released earlier.
   logic clear;
 
   assign clear = reset | sample_reset;
@@ -175,12 +177,16 @@
   logic        gate_rise;
 
   // placement
+  logic        start_clear;
   logic        start_pending;
   logic        start_known;
   logic [31:0] start_held;
   logic        run_held;
+  logic        run_rise;
+  logic [31:0] count_held;
+  logic        count_seen_held;
+  logic [6:0]  half_taper_held;
   logic        placer_start;
-  logic        placer_busy;
   logic        placer_valid;
   logic        placer_second;
   logic [31:0] placer_window;
@@ -359,9 +365,9 @@
   // ---------------------------------------------------------------------------
   // Slot phases
   // ---------------------------------------------------------------------------
-  // A window left behind by a new start count reports to the tracker only
-  // while its chain has no event waiting, so that it never displaces the
-  // coast of a placed window that found both slots busy.
+  // An opened window left behind by a new start count reports to the
+  // tracker only while its chain has no event waiting, so that it never
+  // displaces the coast of a placed window that found both slots busy.
   always_comb begin
     for (int slot = 0; slot < 2; slot++) begin
       slot_take[slot] = process_valid & slot_busy[slot] & ~slot_closing[slot];
@@ -384,39 +390,62 @@
     .reset        (clear),
     .start        (placer_start),
     .period_count (start_held),
-    .last_count   (last_count),
-    .count_seen   (count_seen),
-    .half_taper   (taper_length[7:1]),
-    .busy         (placer_busy),
+    .last_count   (count_held),
+    .count_seen   (count_seen_held),
+    .half_taper   (half_taper_held),
     .place_valid  (placer_valid),
     .place_second (placer_second),
     .place_start  (placer_window),
     .place_symbol (placer_symbol)
   );
 
-  // When run rises again the windows are placed from the last start count.
-  // The placement pulse is a register because it also clears the plans,
-  // the events and the tracker.
+  // The start count is kept from the release of the link reset on, so one
+  // that arrives while the rest of the sample path still leaves reset is
+  // placed when it has. The top takes SSB messages from its own copy of the
+  // same release, up to two cycles earlier, and its start pulse reaches
+  // this logic three cycles after the message.
+  assign start_clear = reset | link_reset;
+  assign run_rise    = run & ~run_held;
+
+  // N and T are taken in the cycle in which the start count or the rise of
+  // run is seen, because the placement itself can follow much later.
   always_ff @(posedge clk) begin
-    if (clear) begin
-      start_pending <= 1'b0;
-      start_known   <= 1'b0;
-      start_held    <= '0;
-      run_held      <= 1'b0;
-      placer_start  <= 1'b0;
-      placed        <= 1'b0;
+    if (start_clear) begin
+      start_pending   <= 1'b0;
+      start_known     <= 1'b0;
+      start_held      <= '0;
+      run_held        <= 1'b0;
+      count_held      <= '0;
+      count_seen_held <= 1'b0;
+      half_taper_held <= '0;
     end else begin
-      run_held     <= run;
-      placer_start <= start_pending & run & ~placer_busy & ~placer_start;
+      run_held <= run;
       if (start_valid) begin
         start_pending <= 1'b1;
         start_known   <= 1'b1;
         start_held    <= start_count;
-      end else if (run & ~run_held & start_known) begin
+      end else if (run_rise & start_known) begin
         start_pending <= 1'b1;
       end else if (placer_start) begin
         start_pending <= 1'b0;
       end
+      if (start_valid | run_rise) begin
+        count_held      <= last_count;
+        count_seen_held <= count_seen;
+        half_taper_held <= taper_length[7:1];
+      end
+    end
+  end
+
+  // When run rises again the windows are placed from the last start count.
+  // A new placement restarts the placer even while it is busy. The pulse is
+  // a register because it also clears the plans, the events and the tracker.
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      placer_start <= 1'b0;
+      placed       <= 1'b0;
+    end else begin
+      placer_start <= start_pending & run & ~placer_start;
       if (placer_valid) begin
         placed <= 1'b1;
       end
@@ -568,6 +597,13 @@
           pair_request[slot] <= 1'b0;
         end
 
+        // A window that is not opened gives up its slot as soon as a placement
+        // withdraws its successor, since it has nothing left to report. One
+        // that starts in the placement's own cycle goes a cycle later.
+        if (slot_busy[slot] & slot_ghost[slot] & (placer_start | ~slot_succeed[slot])) begin
+          slot_busy[slot] <= 1'b0;
+        end
+
         // samples into the slot
         if (slot_take[slot]) begin
           slot_index[slot] <= slot_index[slot] + 11'd1;
diff -ruN a/rtl/channel/rtsa_channel.sv b/rtl/channel/rtsa_channel.sv
--- a/rtl/channel/rtsa_channel.sv
+++ b/rtl/channel/rtsa_channel.sv
@@ -104,6 +104,7 @@
   logic [31:0] sample_iq;
   logic [31:0] sample_count;
   logic [31:0] next_count;
+  logic        link_reset;
   logic        sample_reset;
 
   smp_if u_smp_if (
@@ -119,6 +120,7 @@
     .sample_iq    (sample_iq),
     .sample_count (sample_count),
     .next_count   (next_count),
+    .link_reset   (link_reset),
     .sample_reset (sample_reset)
   );
 
@@ -163,6 +165,7 @@
     .sample_iq      (sample_iq),
     .sample_count   (sample_count),
     .sample_reset   (sample_reset),
+    .link_reset     (link_reset),
     .run            (run),
     .taper_length   (taper_length),
     .quality        (quality),
diff -ruN a/rtl/channel/smp_if.sv b/rtl/channel/smp_if.sv
--- a/rtl/channel/smp_if.sv
+++ b/rtl/channel/smp_if.sv
@@ -14,6 +14,7 @@
   output logic [31:0] sample_iq,
   output logic [31:0] sample_count,
   output logic [31:0] next_count,
+  output logic        link_reset,
   output logic        sample_reset
 );
 
@@ -103,6 +104,7 @@
     end
   end
 
+  assign link_reset   = link_reset_core;
   assign sample_reset = ~read_active;
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/channel/window_placer.sv b/rtl/channel/window_placer.sv
--- a/rtl/channel/window_placer.sv
+++ b/rtl/channel/window_placer.sv
@@ -9,7 +9,6 @@
   input  logic [31:0] last_count,
   input  logic        count_seen,
   input  logic [6:0]  half_taper,
-  output logic        busy,
   output logic        place_valid,
   output logic        place_second,
   output logic [31:0] place_start,
@@ -54,8 +53,6 @@
   assign residue_fifteen = (nibble_total >= 5'd15) ? 4'(nibble_total - 5'd15) : nibble_total[3:0];
   assign unbiased        = {residue_fifteen, low};
 
-  assign busy = (state != IDLE);
-
   // the first window in FIRST, the second in SECOND
   assign place_valid  = (state == FIRST) | (state == SECOND);
   assign place_second = (state == SECOND);
@@ -73,17 +70,14 @@
       residue   <= '0;
       offset    <= '0;
       symbol    <= '0;
+    end else if (start) begin
+      // a new start count abandons a placement in progress
+      anchor <= count_seen ? (last_count + 32'd17) : 32'd16;
+      period <= period_count;
+      half   <= half_taper;
+      state  <= BIAS;
     end else begin
       case (state)
-        IDLE: begin
-          if (start) begin
-            anchor <= count_seen ? (last_count + 32'd17) : 32'd16;
-            period <= period_count;
-            half   <= half_taper;
-            state  <= BIAS;
-          end
-        end
-
         // the period register holds the biased difference until BASE
         BIAS: begin
           period <= (anchor - period) ^ 32'h8000_0000;
