# =============================================================================
# testbench_1_6.patch : checks at resets, placements and re-placements
# =============================================================================
--- a/tb/rtsa_tb.sv
+++ b/tb/rtsa_tb.sv
@@ -3200,6 +3200,485 @@
   endtask
 
   // ===========================================================================
+  // Rules at the ports
+  // ===========================================================================
+  // A broken rule is an assertion failure that cites the rule.
+  task automatic violation(input string rule, input string message);
+    $error("%s: %s", rule, message);
+    error_count++;
+    if (error_count >= max_errors) begin
+      finish_bench();
+    end
+  endtask
+
+  // ===========================================================================
+  // Link restarts
+  // ===========================================================================
+  // A link that must know its sample 0 stays idle for 7 clk_smp cycles after
+  // its resets rise, so each placement case stops the stream around the reset
+  // and counts the partition's samples from the restart.
+  localparam int LINK_IDLE_EDGES = 8;
+
+  int unsigned restart_sent [4] = '{default: 0};
+
+  task automatic stop_stream(input int channel);
+    stream_limit[channel] = stream_sent[channel];
+  endtask
+
+  task automatic restart_stream(input int channel);
+    repeat (LINK_IDLE_EDGES) @(posedge clk_smp[channel]);
+    restart_sent[channel] = stream_sent[channel];
+    stream_noise[channel] = 1'b1;
+    stream_limit[channel] = 32'hffff_ffff;
+  endtask
+
+  // samples of the channel counted from the restart
+  function automatic int unsigned count_taken(input int channel);
+    return samples_taken[channel] - restart_sent[channel];
+  endfunction
+
+  task automatic wait_count(input int channel, input int unsigned count);
+    wait (samples_taken[channel] > restart_sent[channel] + count);
+  endtask
+
+  // ===========================================================================
+  // Test: register requests held through a reset
+  // ===========================================================================
+  // The host keeps cfg_req high until cfg_ack rises, whatever reset comes in
+  // the meantime, and takes that cfg_ack as the answer. Every cfg_ack of a
+  // read must carry the register's value, also one that rises while the
+  // reset pin is low. A request with no cfg_ack when the reset ends must be
+  // answered once after it. A host outside the clk_cfg domain keeps its
+  // request through rst_cfg_n, so the request is raised again 1 ps after the
+  // requester's own reset has dropped it, long before the next clk_cfg edge.
+  localparam int          HELD_TRIALS    = 21;
+  localparam real         HELD_FIRST_NS  = 20.0;
+  localparam real         HELD_STEP_NS   = 4.0;
+  localparam real         HELD_ANSWER_NS = 3000.0;
+  localparam logic [31:0] HELD_PERIOD    = 32'h3c5a_0f96;
+  localparam logic [31:0] HELD_TDD       = 32'h0f0f_3355;
+
+  task automatic held_request(input int which, input bit write, input logic [15:0] address,
+                              input logic [31:0] data, input logic [31:0] expected, input real offset_ns);
+    realtime     rise;
+    realtime     fall;
+    realtime     lifted;
+    realtime     answer;
+    realtime     start;
+    logic [31:0] value;
+    bit          answered;
+    string       what;
+    string       when;
+
+    if (write) begin
+      what = $sformatf("%s %0.1f ns after cfg_req rose for a write of %h", reset_name(which), offset_ns, address);
+    end else begin
+      what = $sformatf("%s %0.1f ns after cfg_req rose for a read of %h", reset_name(which), offset_ns, address);
+    end
+
+    @(negedge clk_cfg);
+    while (cfg_ack !== 1'b0) begin
+      @(negedge clk_cfg);
+    end
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1'b1;
+    rise = $realtime;
+    fall = rise + offset_ns;
+    lifted = 0.0;
+    answered = 1'b0;
+
+    fork
+      begin
+        #(offset_ns);
+        assert_reset(which, 1'b0);
+        if (which == RESET_CFG) begin
+          #0.001;
+          cfg_req = !answered;
+          #(reset_minimum(which) - 0.001);
+        end else begin
+          #(reset_minimum(which));
+        end
+        assert_reset(which, 1'b1);
+        lifted = $realtime;
+      end
+      begin
+        while (!answered) begin
+          @(negedge clk_cfg);
+          if (cfg_ack === 1'b1) begin
+            answered = 1'b1;
+            answer = $realtime;
+            value = cfg_rdata;
+            cfg_req = 1'b0;
+          end else if (lifted > 0.0 && $realtime - lifted > HELD_ANSWER_NS) begin
+            break;
+          end
+        end
+      end
+    join
+
+    if (!answered) begin
+      violation("Crosswind-RTSA interface, section 13",
+                $sformatf("%s: the request held through the reset has no cfg_ack %0.0f ns after the reset", what,
+                          HELD_ANSWER_NS));
+      cfg_req = 1'b0;
+    end else if (!write && value !== expected) begin
+      if (answer < fall) begin
+        when = "before the reset";
+      end else if (answer < lifted) begin
+        when = "while the reset pin was low";
+      end else begin
+        when = "after the reset";
+      end
+      violation("Crosswind-RTSA interface, section 3.1",
+                $sformatf("%s: cfg_ack rose %0.0f ns after cfg_req, %s, with cfg_rdata %h, expected %h", what,
+                          answer - rise, when, value, expected));
+    end
+
+    // the acknowledge falls, and no second one follows
+    start = $realtime;
+    while (cfg_ack !== 1'b0 && $realtime - start < 1000.0) begin
+      @(negedge clk_cfg);
+    end
+    repeat (4) begin
+      @(negedge clk_cfg);
+      if (cfg_ack !== 1'b0) begin
+        violation("Crosswind-RTSA interface, section 13",
+                  $sformatf("%s: cfg_ack is %b after the request was answered and dropped", what, cfg_ack));
+        break;
+      end
+    end
+
+    if (write && answered && answer > lifted) begin
+      cfg_read(address, value);
+      if (value !== data) begin
+        violation("Crosswind-RTSA interface, section 13",
+                  $sformatf("%s: acknowledged after the reset, but %h reads %h", what, address, value));
+      end
+    end
+  endtask
+
+  task automatic test_held_requests();
+    int  kind;
+    real offset;
+
+    stop_streams();
+    core_cycles(100);
+    cfg_write(channel_register(0, CH_WINDOW), 32'd96);
+    ssb_send(ssb_message(2, 0, HELD_PERIOD));
+    cfg_check(TOP_PERIOD + 16'd2, HELD_PERIOD, 32'hffff_ffff, "PERIOD2 ahead of the held requests");
+
+    // reads and writes cut by each reset, 20 to 100 ns after the request
+    for (int which = RESET_CFG; which >= RESET_CORE; which--) begin
+      for (int trial = 0; trial < HELD_TRIALS; trial++) begin
+        offset = HELD_FIRST_NS + HELD_STEP_NS * real'(trial) + 0.37 * real'(trial % 3);
+        kind = trial % 4;
+        if (kind == 0 || kind == 2) begin
+          held_request(which, 1'b0, TOP_ID, 32'd0, ID_VALUE, offset);
+        end else if (kind == 1) begin
+          held_request(which, 1'b0, channel_register(0, CH_WINDOW), 32'd0, 32'd96, offset);
+        end else if (which == RESET_CFG) begin
+          held_request(which, 1'b0, TOP_PERIOD + 16'd2, 32'd0, HELD_PERIOD, offset);
+        end else begin
+          held_request(which, 1'b1, TOP_TDD0, HELD_TDD, 32'd0, offset);
+        end
+      end
+    end
+  endtask
+
+  // ===========================================================================
+  // Test: placement from the first SSB message after a reset
+  // ===========================================================================
+  // A message accepted just after a sample or core reset must place the
+  // windows of its channel. Its count lies two periods behind FIRST_PERIOD,
+  // whose symbol 0 starts at sample FIRST_WINDOW, so the gate steps PERIOD[c]
+  // in the decision of the first window opened from it. A placement made a
+  // few samples late may pass symbol 0, so symbol 1 is waited for as well.
+  localparam int SAMPLE_TRIALS  = 8;
+  localparam int CORE_TRIALS    = 4;
+  localparam int FIRST_WINDOW   = 40;
+  localparam int SECOND_WINDOW  = FIRST_WINDOW + 1096;
+  localparam int DECISION_COUNT = 8;
+
+  localparam logic [31:0] FIRST_PERIOD = 32'(FIRST_WINDOW - (64 + 36 - 96 / 2));
+
+  // period start whose symbol 0 starts at a sample for a taper length
+  function automatic logic [31:0] symbol_zero(input logic [31:0] window, input int taper);
+    return window - 32'(64 + 36 - taper / 2);
+  endfunction
+
+  // the same period start two periods earlier, which the gate must step
+  function automatic logic [31:0] behind(input logic [31:0] period);
+    return period - 32'(2 * 61440);
+  endfunction
+
+  task automatic check_first_placement(input int channel, input string what);
+    logic [31:0] value;
+    restart_stream(channel);
+    wait_count(channel, FIRST_WINDOW + DECISION_COUNT);
+    cfg_read(TOP_PERIOD + 16'(channel), value);
+    if (value !== FIRST_PERIOD) begin
+      wait_count(channel, SECOND_WINDOW + DECISION_COUNT);
+      cfg_read(TOP_PERIOD + 16'(channel), value);
+    end
+    if (value !== FIRST_PERIOD) begin
+      violation("Crosswind-RTSA interface, section 5",
+                $sformatf("%s: no window of its placement opened by sample %0d, PERIOD%0d still reads %h",
+                          what, count_taken(channel), channel, value));
+    end
+    cfg_read(channel_register(channel, CH_STATUS), value);
+    if (value[1] !== 1'b1) begin
+      violation("Crosswind-RTSA interface, section 6",
+                $sformatf("%s: channel %0d STATUS.placed is 0 at sample %0d", what, channel, count_taken(channel)));
+    end
+  endtask
+
+  // messages about 5 to 33 ns after rst_smpN_n rose, on each channel in turn
+  task automatic test_sample_reset_message();
+    int      channel;
+    realtime lifted;
+    realtime accepted;
+    string   what;
+
+    // Every transform ends first, because one that still owns ring half 0
+    // keeps the first window after the reset from opening. Each stream then
+    // stops after its check, so that no window closes before the next reset.
+    stop_streams();
+    core_cycles(TRANSFORM_CYCLES + 100);
+    for (int trial = 0; trial < SAMPLE_TRIALS; trial++) begin
+      channel = trial % 4;
+      repeat (2) @(posedge clk_smp[channel]);
+      #(1.13 * real'(trial));
+      pulse_reset(RESET_SMP0 + channel, 100.0);
+      lifted = $realtime;
+      #(real'(4 + 4 * trial));
+      ssb_send(ssb_message(channel, 0, behind(FIRST_PERIOD)));
+      accepted = $realtime - core_period / 2.0;
+      what = $sformatf("SSB message for channel %0d accepted %0.1f ns after rst_smp%0d_n rose", channel,
+                       accepted - lifted, channel);
+      check_first_placement(channel, what);
+      stop_stream(channel);
+    end
+  endtask
+
+  // messages as soon as ssb_ready rises after rst_core_n, and up to 27 cycles later
+  task automatic test_core_reset_message();
+    int      channel;
+    realtime lifted;
+    realtime accepted;
+    string   what;
+
+    stop_streams();
+    core_cycles(100);
+    for (int trial = 0; trial < CORE_TRIALS; trial++) begin
+      channel = (trial + 1) % 4;
+      @(posedge clk_smp[channel]);
+      #(1.7 * real'(trial));
+      pulse_reset(RESET_CORE, CORE_RESET_MIN_NS + 13.0 * real'(trial));
+      lifted = $realtime;
+      while (ssb_ready !== 1'b1) begin
+        @(negedge clk_core);
+      end
+      core_cycles(9 * trial);
+      ssb_send(ssb_message(channel, 0, behind(FIRST_PERIOD)));
+      accepted = $realtime - core_period / 2.0;
+      what = $sformatf("SSB message for channel %0d accepted %0.1f ns after rst_core_n rose, then CTRL.run set",
+                       channel, accepted - lifted);
+      cfg_write(TOP_CTRL, 32'd1);
+      cfg_write(channel_register(channel, CH_CTRL), 32'd1);
+      check_first_placement(channel, what);
+      stop_stream(channel);
+    end
+  endtask
+
+  // ===========================================================================
+  // Test: a window left behind by a new placement
+  // ===========================================================================
+  // Five start counts on one channel at T = 98, each placing symbol 0 of its
+  // period at left_start[k], counted from the restart of the stream. Each
+  // placement withdraws the successor of the window before it.
+  //
+  //   0  opened on ring half 0
+  //   1  opened 775 samples after window 0, on half 1
+  //   2  not opened, because the transform of window 0 still owns half 0,
+  //      so it keeps a capture slot until it would have closed
+  //   3  opened on half 0 after that transform and after the close of 1
+  //   4  opened, 812 samples after window 3 and on half 1 after the
+  //      transform of window 1, while window 2 would still be running
+  //
+  // Each count lies two periods behind its window, so PERIOD shows whether
+  // the window had a gate decision, and STATUS.overrun whether it was not
+  // opened.
+  localparam int LEFT_CHANNEL = 0;
+  localparam int LEFT_WINDOWS = 5;
+  localparam int LEFT_TAPER   = 98;
+  localparam int LEFT_CHECK   = 40;
+
+  int    left_start  [LEFT_WINDOWS] = '{300, 1075, 1980, 2208, 3020};
+  int    left_lead   [LEFT_WINDOWS] = '{200, 60, 130, 150, 350};
+  bit    left_opened [LEFT_WINDOWS] = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b1};
+  string left_reason [LEFT_WINDOWS] = '{
+    "the first after a core reset",
+    "775 samples after window 0",
+    "on the half of window 0 during its transform",
+    "after that transform and the close of window 1",
+    "812 samples after window 3, on the half of window 1 after its transform"
+  };
+
+  function automatic logic [31:0] left_period(input int window);
+    return symbol_zero(32'(left_start[window]), LEFT_TAPER);
+  endfunction
+
+  task automatic left_messages();
+    for (int k = 0; k < LEFT_WINDOWS; k++) begin
+      wait_count(LEFT_CHANNEL, left_start[k] - left_lead[k]);
+      plan_message(core_cycle + 2, LEFT_CHANNEL, behind(left_period(k)));
+    end
+  endtask
+
+  task automatic left_checks();
+    logic [31:0] period;
+    logic [31:0] status;
+    string       what;
+    for (int k = 0; k < LEFT_WINDOWS; k++) begin
+      wait_count(LEFT_CHANNEL, left_start[k] + LEFT_CHECK);
+      cfg_read(TOP_PERIOD + 16'(LEFT_CHANNEL), period);
+      cfg_read(channel_register(LEFT_CHANNEL, CH_STATUS), status);
+      cfg_write(channel_register(LEFT_CHANNEL, CH_STATUS), 32'd4);
+      what = $sformatf("channel %0d window %0d at sample %0d, %s", LEFT_CHANNEL, k, left_start[k], left_reason[k]);
+      if (left_opened[k]) begin
+        if (period !== left_period(k)) begin
+          violation("Crosswind-RTSA specification, section 3.8",
+                    $sformatf("%s, breaks neither overrun rule but was not opened (no gate decision, PERIOD%0d reads %h)",
+                              what, LEFT_CHANNEL, period));
+        end
+        if (status[2] !== 1'b0) begin
+          violation("Crosswind-RTSA specification, section 3.8",
+                    $sformatf("%s, breaks neither overrun rule but set STATUS.overrun", what));
+        end
+      end else begin
+        if (period !== behind(left_period(k))) begin
+          violation("Crosswind-RTSA specification, section 3.8",
+                    $sformatf("%s, had a gate decision (PERIOD%0d reads %h)", what, LEFT_CHANNEL, period));
+        end
+        if (status[2] !== 1'b1) begin
+          violation("Crosswind-RTSA specification, section 3.8",
+                    $sformatf("%s, left STATUS.overrun clear", what));
+        end
+      end
+    end
+  endtask
+
+  task automatic test_left_window();
+    stop_streams();
+    core_cycles(100);
+    power_on_reset();
+    wait_grid_ready("power-on before the window left behind");
+    cfg_write(channel_register(LEFT_CHANNEL, CH_WINDOW), 32'(LEFT_TAPER));
+    cfg_write(TOP_CTRL, 32'd1);
+    cfg_write(channel_register(LEFT_CHANNEL, CH_CTRL), 32'd1);
+    restart_stream(LEFT_CHANNEL);
+    fork
+      left_messages();
+      left_checks();
+    join
+    stop_stream(LEFT_CHANNEL);
+  endtask
+
+  // ===========================================================================
+  // Test: start counts in consecutive cycles
+  // ===========================================================================
+  // Each trial restarts a channel from a sample reset and sends it a burst of
+  // SSB messages in consecutive cycles. Every count but the last steps the
+  // placer through a whole period, which keeps it busy for about 60 cycles,
+  // and the last count places symbol 0 of its period just after N + 16. The
+  // last count lies two periods behind, so a stepped PERIOD shortly after its
+  // first window shows that the window was placed from the N of the cycle in
+  // which the count was seen. In a taper trial WINDOW changes from 94 to 128
+  // BURST_WRITE cycles after the last count, which would move its first
+  // window 17 samples earlier, below N + 16, so that window shows the T of
+  // that cycle as well.
+  //
+  // Measured on the RTL: from the clk_smp edge that takes sample k, a count
+  // planned BURST_AIM cycles later is seen with N = k + 1, four cycles clear
+  // of either change of N. A register write is made WRITE_LANDING cycles
+  // after cfg_req rises, and cfg_write raises it on the second falling
+  // clk_cfg edge from a falling edge.
+  localparam int BURST_TRIALS = 8;
+  localparam int BURST_LEAD   = 40;
+  localparam int BURST_AIM    = 15;
+  localparam int BURST_WRITE  = 30;
+  localparam int BURST_CHECK  = 24;
+  localparam int BURST_SEARCH = 116;
+  localparam int TAPER_MARGIN = 12;
+
+  // channel, messages (0 for a taper trial), samples after N + 16
+  int burst_plan [BURST_TRIALS][3] = '{
+    '{0, 0, TAPER_MARGIN}, '{1, 3, 1}, '{2, 5, 3}, '{3, 9, 5},
+    '{2, 0, TAPER_MARGIN}, '{0, 4, 2}, '{1, 7, 4}, '{3, 6, 1}
+  };
+
+  task automatic burst_trial(input int channel, input int messages, input int margin);
+    logic [31:0] count;
+    logic [31:0] period;
+    logic [31:0] value;
+    int unsigned last;
+    int          taper;
+    string       what;
+
+    stop_stream(channel);
+    @(posedge clk_smp[channel]);
+    pulse_reset(RESET_SMP0 + channel, SMP_RESET_MIN_NS + 5.0);
+    taper = (messages == 0) ? 94 : 96;
+    cfg_write(channel_register(channel, CH_WINDOW), 32'(taper));
+    restart_stream(channel);
+
+    if (messages == 0) begin
+      // the write lands BURST_WRITE cycles after the last count
+      wait_count(channel, BURST_LEAD);
+      @(negedge clk_cfg);
+      last = core_cycle + 20 + WRITE_LANDING - BURST_WRITE;
+      count = count_taken(channel) - 1;
+      period = symbol_zero(count + 32'(16 + margin), taper);
+      plan_message(last - 2, channel, count + 32'(BURST_SEARCH));
+      plan_message(last, channel, behind(period));
+      cfg_write(channel_register(channel, CH_WINDOW), 32'd128);
+      what = $sformatf("channel %0d: start count seen with N about %0d and T = %0d, then WINDOW = 128 written %0d cycles later",
+                       channel, count, taper, BURST_WRITE);
+    end else begin
+      wait_count(channel, BURST_LEAD - 1);
+      last = core_cycle + BURST_AIM;
+      count = BURST_LEAD;
+      period = symbol_zero(count + 32'(16 + margin), taper);
+      for (int k = messages - 1; k > 0; k--) begin
+        plan_message(last - k, channel, count + 32'(BURST_SEARCH + k));
+      end
+      plan_message(last, channel, behind(period));
+      what = $sformatf("channel %0d: last of %0d start counts in consecutive cycles, seen with N = %0d", channel,
+                       messages, count);
+    end
+
+    wait_count(channel, count + 16 + margin + BURST_CHECK);
+    cfg_read(TOP_PERIOD + 16'(channel), value);
+    if (value !== period) begin
+      violation("Crosswind-RTSA specification, section 3.3",
+                $sformatf("%s: its first window at sample %0d, %0d after N + 16, was not opened (PERIOD%0d reads %h at sample %0d)",
+                          what, count + 16 + margin, margin, channel, value, count_taken(channel)));
+    end
+    cfg_write(channel_register(channel, CH_WINDOW), 32'd96);
+  endtask
+
+  task automatic test_start_bursts();
+    cfg_write(TOP_CTRL, 32'd1);
+    cfg_write(BROADCAST | 16'(CH_CTRL), 32'd1);
+    for (int trial = 0; trial < BURST_TRIALS; trial++) begin
+      burst_trial(burst_plan[trial][0], burst_plan[trial][1], burst_plan[trial][2]);
+    end
+    stop_streams();
+  endtask
+
+  // ===========================================================================
   // Main
   // ===========================================================================
   initial begin : main
@@ -3237,11 +3716,19 @@
         test_resets();
         test_cfg_reset_pending();
         test_twiddle_and_coast();
+        test_held_requests();
+        test_core_reset_message();
       end
       "readout_reset":     test_readout_reset();
       "grid_init":         test_grid_init();
-      "sample_reset":      test_sample_reset();
-      "races":             test_races();
+      "sample_reset": begin
+        test_sample_reset();
+        test_sample_reset_message();
+      end
+      "races": begin
+        test_races();
+        test_start_bursts();
+      end
       "drift_loss":        test_drift_loss();
       default: begin
         if (case_name.len() == 0) begin
@@ -3254,6 +3741,7 @@
           check_transform_cycles(test_name == "workload");
           if (test_name == "ssb_start") begin
             test_start_spacing();
+            test_left_window();
           end
         end
       end
