--- a/rtl/top/cfg_if.sv
+++ b/rtl/top/cfg_if.sv
@@ -32,6 +32,7 @@
 
   logic        port_reset;
   logic        request;
+  logic        take_request;
   logic        await_release;
   logic        ack_seen;
   logic        hold_we;
@@ -40,7 +41,8 @@
   logic        reply_ack;
   logic [31:0] reply_rdata;
 
-  assign port_reset = cfg_reset | core_reset_cfg;
+  assign port_reset   = cfg_reset | core_reset_cfg;
+  assign take_request = cfg_req && !request && !ack_seen && !await_release && !port_reset;
 
   sync_bit u_sync_ack (
     .clk   (clk_cfg),
@@ -49,21 +51,15 @@
     .q     (ack_seen)
   );
 
-  // request, acknowledge and held access
+  // request and acknowledge
   always_ff @(posedge clk_cfg) begin
     if (port_reset) begin
-      request    <= 1'b0;
-      cfg_ack    <= 1'b0;
-      cfg_rdata  <= '0;
-      hold_we    <= 1'b0;
-      hold_addr  <= '0;
-      hold_wdata <= '0;
+      request   <= 1'b0;
+      cfg_ack   <= 1'b0;
+      cfg_rdata <= '0;
     end else begin
-      if (cfg_req && !request && !ack_seen && !await_release) begin
-        request    <= 1'b1;
-        hold_we    <= cfg_we;
-        hold_addr  <= cfg_addr;
-        hold_wdata <= cfg_wdata;
+      if (take_request) begin
+        request <= 1'b1;
       end
 
       if (request && ack_seen) begin
@@ -78,8 +74,19 @@
     end
   end
 
+  // The access word has no reset and changes only as the request rises, so a
+  // reset on this side never alters a word that clk_core can still take.
+  always_ff @(posedge clk_cfg) begin
+    if (take_request) begin
+      hold_we    <= cfg_we;
+      hold_addr  <= cfg_addr;
+      hold_wdata <= cfg_wdata;
+    end
+  end
+
   // A core reset clears cfg_ack while the host may still hold cfg_req for an
-  // access it has already seen acknowledged. This flag survives that reset so
+  // access it has already seen acknowledged, also one acknowledged in the
+  // first clk_cfg cycles after the pin fell. This flag survives that reset so
   // that the access is not taken a second time.
   always_ff @(posedge clk_cfg) begin
     if (cfg_reset) begin
@@ -131,13 +138,12 @@
   // access and reply
   always_ff @(posedge clk_core) begin
     if (link_reset) begin
-      link_state  <= LINK_IDLE;
-      bus_valid   <= 1'b0;
-      bus_we      <= 1'b0;
-      bus_addr    <= '0;
-      bus_wdata   <= '0;
-      reply_ack   <= 1'b0;
-      reply_rdata <= '0;
+      link_state <= LINK_IDLE;
+      bus_valid  <= 1'b0;
+      bus_we     <= 1'b0;
+      bus_addr   <= '0;
+      bus_wdata  <= '0;
+      reply_ack  <= 1'b0;
     end else begin
       bus_valid <= 1'b0;
 
@@ -154,9 +160,8 @@
 
         LINK_BUSY: begin
           if (bus_done) begin
-            reply_ack   <= 1'b1;
-            reply_rdata <= bus_rdata;
-            link_state  <= LINK_ACK;
+            reply_ack  <= 1'b1;
+            link_state <= LINK_ACK;
           end
         end
 
@@ -170,4 +175,14 @@
     end
   end
 
+  // The reply word has no reset and is loaded only as reply_ack rises. A reset
+  // clears reply_ack here within a few cycles, but the clk_cfg side, whose own
+  // reset comes up to three clk_cfg cycles after the pin, can still take the
+  // acknowledge from its synchronizer, and it must then read this data.
+  always_ff @(posedge clk_core) begin
+    if (!link_reset && link_state == LINK_BUSY && bus_done) begin
+      reply_rdata <= bus_rdata;
+    end
+  end
+
 endmodule
