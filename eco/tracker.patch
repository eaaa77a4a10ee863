# ==============================================================================
# tracker.patch : loss-of-lock move kept past an unmeasured report
# ==============================================================================
--- a/rtl/channel/tracker.sv
+++ b/rtl/channel/tracker.sv
@@ -365,8 +365,12 @@
         end
 
         // A loss moves the successors of this window and the next one to the
-        // grid. The next window's correction still counts in the runs.
-        force_nominal <= lose_lock;
+        // grid. The next window's correction still counts in the runs. A
+        // window that was not opened can report before the next one, so
+        // only a measured window's report sets or clears the move.
+        if (held_measured) begin
+          force_nominal <= lose_lock;
+        end
       end
     end
   end
