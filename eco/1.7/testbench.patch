# =============================================================================
# testbench_1_7.patch : register requests kept past cfg_ack through resets
# =============================================================================
--- a/tb/rtsa_tb.sv
+++ b/tb/rtsa_tb.sv
@@ -448,10 +448,14 @@
   realtime cfg_request_time = 0.0;
   realtime cfg_ack_time     = 0.0;
   int      cfg_hold_limit   = 0;
+  bit      cfg_host_apart   = 1'b0;
 
-  // the requester belongs to the clk_cfg domain, so its own reset drops the request
+  // The requester belongs to the clk_cfg domain, so its own reset drops the
+  // request. cfg_host_apart stands for a host outside the block's resets.
   always @(negedge rst_cfg_n) begin
-    cfg_req = 1'b0;
+    if (!cfg_host_apart) begin
+      cfg_req = 1'b0;
+    end
     cfg_reset_seen = 1'b1;
   end
 
@@ -3388,6 +3392,201 @@
   endtask
 
   // ===========================================================================
+  // Test: requests kept past cfg_ack through a reset
+  // ===========================================================================
+  // This host stands outside the block's resets and acts 1 ns after each
+  // clk_cfg edge. It takes cfg_ack at the first edge that shows it high and
+  // keeps cfg_req for a number of cycles more, also through a reset. Its next
+  // request waits for an edge with cfg_req and cfg_ack both low. An access
+  // whose cfg_ack has risen must not be made again after the reset, however
+  // long cfg_req is kept.
+  localparam real         KEPT_LAG_NS      = 1.0;
+  localparam real         KEPT_ANSWER_NS   = 3000.0;
+  localparam real         KEPT_EARLY_NS    = 4.0;
+  localparam real         KEPT_BEFORE_NS   = 132.0;
+  localparam int          KEPT_QUIET_EDGES = 6;
+  localparam logic [31:0] KEPT_TDD         = 32'h0000_1234;
+  localparam logic [31:0] KEPT_HELD        = 32'h0000_a5c3;
+  localparam logic [31:0] KEPT_NEXT        = 32'h0000_3c5a;
+  localparam logic [31:0] TDD0_RESET       = 32'hffff_ffff;
+
+  localparam int KEPT_ID_READ  = 0;
+  localparam int KEPT_WRITE    = 1;
+  localparam int KEPT_TDD_READ = 2;
+
+  // Reset offsets count from the clk_cfg edge that cfg_req follows. 62 ns
+  // stands in for 60 ns, which would fall on an edge.
+  real kept_offset [4] = '{44.0, 62.0, 76.0, 92.0};
+  int  kept_hold   [3] = '{2, 6, 10};
+
+  bit    kept_watch        = 1'b0;
+  logic  kept_previous_ack = 1'b0;
+  logic  kept_previous_req = 1'b0;
+  int    kept_acks         = 0;
+  string kept_what         = "";
+
+  // Acknowledges of each request. cfg_req at the falling edge before is the
+  // level that the rising edge raising cfg_ack has seen.
+  always @(negedge clk_cfg) begin
+    if (kept_watch && cfg_ack === 1'b1 && kept_previous_ack !== 1'b1) begin
+      if (kept_previous_req !== 1'b1) begin
+        violation("Crosswind-RTSA interface, section 13", $sformatf("%s: cfg_ack rose while cfg_req was low",
+                                                                    kept_what));
+      end else begin
+        kept_acks++;
+        if (kept_acks > 1) begin
+          violation("Crosswind-RTSA interface, section 13",
+                    $sformatf("%s: cfg_ack rose %0d times for one %s of %h", kept_what, kept_acks,
+                              cfg_we ? "write" : "read", cfg_addr));
+        end
+      end
+    end
+    kept_previous_ack = cfg_ack;
+    kept_previous_req = cfg_req;
+  end
+
+  task automatic host_edge();
+    @(posedge clk_cfg);
+    #(KEPT_LAG_NS);
+  endtask
+
+  task automatic kept_access(input bit write, input logic [15:0] address, input logic [31:0] data, input int hold,
+                             output logic [31:0] value, output realtime answer);
+    realtime start;
+    value = 32'd0;
+    answer = 0.0;
+
+    // idle edge
+    host_edge();
+    while (cfg_ack !== 1'b0) begin
+      host_edge();
+    end
+
+    // request
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1'b1;
+    kept_acks = 0;
+    start = $realtime;
+
+    // acknowledge
+    while (cfg_ack !== 1'b1) begin
+      if ($realtime - start > KEPT_ANSWER_NS) begin
+        violation("Crosswind-RTSA interface, section 13",
+                  $sformatf("%s: no cfg_ack for the %s of %h in %0.0f ns", kept_what, write ? "write" : "read",
+                            address, KEPT_ANSWER_NS));
+        cfg_req = 1'b0;
+        return;
+      end
+      host_edge();
+    end
+    value = cfg_rdata;
+    answer = $realtime;
+
+    // kept past the edge that takes cfg_ack
+    repeat (hold + 1) begin
+      host_edge();
+    end
+    cfg_req = 1'b0;
+  endtask
+
+  // a held access cut by a reset, then the next access
+  task automatic kept_case(input int which, input real offset_ns, input int hold, input int access);
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] unused;
+    bit          write;
+    realtime     answer;
+    realtime     lifted;
+    string       kind;
+
+    write = access == KEPT_WRITE;
+    address = (access == KEPT_ID_READ) ? TOP_ID : TOP_TDD0;
+    data = write ? KEPT_HELD : 32'd0;
+    case (access)
+      KEPT_ID_READ: kind = "read of ID";
+      KEPT_WRITE:   kind = $sformatf("write of %h to TDD0", KEPT_HELD);
+      default:      kind = "read of TDD0";
+    endcase
+    kept_what = $sformatf("%s %0.0f ns after cfg_req rose for a %s, kept %0d cycles past cfg_ack", reset_name(which),
+                          offset_ns, kind, hold);
+
+    // known TDD0
+    if (!write) begin
+      kept_access(1'b1, TOP_TDD0, KEPT_TDD, 0, unused, answer);
+    end
+
+    // held access
+    lifted = 0.0;
+    fork
+      kept_access(write, address, data, hold, value, answer);
+      begin
+        @(posedge cfg_req);
+        #(offset_ns - KEPT_LAG_NS);
+        pulse_reset(which, reset_minimum(which));
+        lifted = $realtime;
+      end
+    join
+
+    // A cfg_ack seen before rst_core_n rose answers an access made ahead of the reset.
+    if (access == KEPT_ID_READ) begin
+      expected = ID_VALUE;
+    end else if (which == RESET_CORE && answer > lifted) begin
+      expected = TDD0_RESET;
+    end else begin
+      expected = KEPT_TDD;
+    end
+    if (!write && answer > 0.0 && value !== expected) begin
+      violation("Crosswind-RTSA interface, section 13",
+                $sformatf("%s: cfg_ack of the held read carried %h, expected %h", kept_what, value, expected));
+    end
+
+    // next access
+    if (access == KEPT_TDD_READ) begin
+      address = TOP_ID;
+      expected = ID_VALUE;
+    end else begin
+      address = TOP_TDD0;
+      expected = (which == RESET_CORE) ? TDD0_RESET : KEPT_TDD;
+      if (write) begin
+        kept_access(1'b1, TOP_TDD0, KEPT_NEXT, 0, unused, answer);
+        expected = KEPT_NEXT;
+      end
+    end
+    kept_access(1'b0, address, 32'd0, 0, value, answer);
+    if (answer > 0.0 && value !== expected) begin
+      violation("Crosswind-RTSA interface, section 13",
+                $sformatf("%s: the read of %h that followed returned %h, expected %h", kept_what, address, value,
+                          expected));
+    end
+
+    // no late cfg_ack
+    repeat (KEPT_QUIET_EDGES) begin
+      host_edge();
+    end
+  endtask
+
+  task automatic test_kept_requests();
+    cfg_host_apart = 1'b1;
+    kept_watch = 1'b1;
+    for (int which = RESET_CORE; which <= RESET_CFG; which++) begin
+      for (int step = 0; step < 4; step++) begin
+        for (int length = 0; length < 3; length++) begin
+          kept_case(which, kept_offset[step], kept_hold[length], KEPT_ID_READ);
+        end
+        kept_case(which, kept_offset[step], 6, KEPT_WRITE);
+      end
+      kept_case(which, KEPT_BEFORE_NS, 10, KEPT_ID_READ);
+      kept_case(which, KEPT_EARLY_NS, 2, KEPT_TDD_READ);
+    end
+    kept_watch = 1'b0;
+    cfg_host_apart = 1'b0;
+  endtask
+
+  // ===========================================================================
   // Test: placement from the first SSB message after a reset
   // ===========================================================================
   // A message accepted just after a sample or core reset must place the
@@ -3717,6 +3916,7 @@
         test_cfg_reset_pending();
         test_twiddle_and_coast();
         test_held_requests();
+        test_kept_requests();
         test_core_reset_message();
       end
       "readout_reset":     test_readout_reset();
