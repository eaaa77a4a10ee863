--- a/rtl/top/cfg_if.sv
+++ b/rtl/top/cfg_if.sv
@@ -84,14 +84,14 @@
     end
   end
 
-  // A core reset clears cfg_ack while the host may still hold cfg_req for an
+  // Either reset clears cfg_ack while the host may still hold cfg_req for an
   // access it has already seen acknowledged, also one acknowledged in the
-  // first clk_cfg cycles after the pin fell. This flag survives that reset so
-  // that the access is not taken a second time.
+  // first clk_cfg cycles after the pin fell. This flag is set as cfg_ack rises
+  // and cleared on any clk_cfg edge with cfg_req low, in reset or not, and no
+  // reset clears it, so that such an access is not taken a second time when
+  // the reset ends. It is defined from the first clk_cfg edge with cfg_req low.
   always_ff @(posedge clk_cfg) begin
-    if (cfg_reset) begin
-      await_release <= 1'b0;
-    end else if (request && ack_seen && !port_reset) begin
+    if (request && ack_seen && !port_reset) begin
       await_release <= 1'b1;
     end else if (!cfg_req) begin
       await_release <= 1'b0;
