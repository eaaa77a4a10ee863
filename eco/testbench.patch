# =============================================================================
# testbench.patch : gate decision timing and start count spacing checks
# =============================================================================
--- a/tb/rtsa_tb.sv
+++ b/tb/rtsa_tb.sv
@@ -349,6 +349,7 @@
   int unsigned stream_limit  [4] = '{default: 0};
   int unsigned stream_length [4] = '{default: 0};
   bit          stream_noise  [4] = '{default: 1'b0};
+  int unsigned samples_taken [4] = '{default: 0};
 
   for (genvar c = 0; c < 4; c++) begin : stream
     logic [31:0] memory [0:SAMPLE_DEPTH-1];
@@ -365,6 +366,13 @@
       return {{3{noise_state[28]}}, noise_state[28:16], {3{noise_state[12]}}, noise_state[12:0]};
     endfunction
 
+    // the core side counts a sample from the clk_smp edge that takes it
+    always @(posedge clk_smp[c]) begin
+      if (smp_valid[c] === 1'b1) begin
+        samples_taken[c]++;
+      end
+    end
+
     always @(negedge clk_smp[c]) begin
       if (stream_sent[c] < stream_limit[c]) begin
         smp_valid[c] = 1'b1;
@@ -424,6 +432,15 @@
     end
   endtask
 
+  // the first clk_core cycle after the clk_smp edge that takes sample number
+  task automatic sample_edge(input int channel, input logic [31:0] number, output int unsigned cycle);
+    if (samples_taken[channel] > number) begin
+      fail($sformatf("channel %0d sample %0d was taken before the testbench looked for it", channel, number));
+    end
+    wait (samples_taken[channel] > number);
+    cycle = core_cycle + 1;
+  endtask
+
   // ===========================================================================
   // Register port requester
   // ===========================================================================
@@ -549,6 +566,59 @@
   endtask
 
   // ===========================================================================
+  // Timed SSB messages
+  // ===========================================================================
+  // A planned message is driven through its own cycle, so it is accepted in
+  // that cycle. ssb_send must not run while messages are planned.
+  typedef struct {
+    int unsigned cycle;
+    logic [31:0] count;
+  } message_t;
+
+  logic [63:0] ssb_plan [int unsigned];
+  bit          ssb_planned = 1'b0;
+  message_t    message_log [4][$];
+
+  always @(negedge clk_core) begin
+    if (ssb_plan.num() > 0 && ssb_plan.exists(core_cycle)) begin
+      if (ssb_ready !== 1'b1) begin
+        fail($sformatf("ssb_ready is low for the SSB message planned in cycle %0d", core_cycle));
+      end
+      ssb_data = ssb_plan[core_cycle];
+      ssb_valid = 1'b1;
+      ssb_plan.delete(core_cycle);
+      ssb_planned = 1'b1;
+    end else if (ssb_planned) begin
+      ssb_valid = 1'b0;
+      ssb_data = random_word();
+      ssb_planned = 1'b0;
+    end
+  end
+
+  task automatic plan_message(input int unsigned cycle, input int channel, input logic [31:0] count);
+    message_t entry;
+    int       place;
+    if (int'(cycle - core_cycle) < 1) begin
+      fail($sformatf("SSB message for channel %0d planned in cycle %0d, which has begun", channel, cycle));
+      return;
+    end
+    if (ssb_plan.exists(cycle)) begin
+      fail($sformatf("two SSB messages planned in cycle %0d", cycle));
+      return;
+    end
+    ssb_plan[cycle] = ssb_message(channel, 0, count);
+
+    // the log of each channel stays in cycle order
+    entry.cycle = cycle;
+    entry.count = count;
+    place = message_log[channel].size();
+    while (place > 0 && int'(message_log[channel][place - 1].cycle - cycle) > 0) begin
+      place--;
+    end
+    message_log[channel].insert(place, entry);
+  endtask
+
+  // ===========================================================================
   // AXI4-Stream sink
   // ===========================================================================
   logic [128:0] beat_queue [$];
@@ -1666,10 +1736,8 @@
   localparam int READ_LATENCY  = 5;
 
   logic [31:0] race_period;
-  logic [31:0] gate_period;
-  logic [31:0] queue_period;
-  int unsigned race_sum  [3][ENTRIES];
-  logic [9:0]  race_code [3][ENTRIES];
+  int unsigned grid_sum  [4][ENTRIES];
+  logic [9:0]  grid_code [4][ENTRIES];
   semaphore    cfg_lock = new(1);
 
   function automatic logic [31:0] window_start(input logic [31:0] period, input int symbol);
@@ -1716,14 +1784,12 @@
       if (beat[128] !== (position == BEATS_PER_CHANNEL - 1)) begin
         fail($sformatf("%s: channel %0d beat %0d has tlast %b", what, channel, position, beat[128]));
       end
-      if (channel < 3) begin
-        row = position / 2;
-        for (int lane = 0; lane < 4; lane++) begin
-          entry = row * 8 + 4 * (position % 2) + lane;
-          race_sum[channel][entry] += int'(beat[32 * lane + 10 +: 22]);
-          if (beat[32 * lane +: 10] > race_code[channel][entry]) begin
-            race_code[channel][entry] = beat[32 * lane +: 10];
-          end
+      row = position / 2;
+      for (int lane = 0; lane < 4; lane++) begin
+        entry = row * 8 + 4 * (position % 2) + lane;
+        grid_sum[channel][entry] += int'(beat[32 * lane + 10 +: 22]);
+        if (beat[32 * lane +: 10] > grid_code[channel][entry]) begin
+          grid_code[channel][entry] = beat[32 * lane +: 10];
         end
       end
     end
@@ -1815,116 +1881,296 @@
     end
   endtask
 
-  // Channel 3's windows are placed again QUEUE_SHIFT samples later while
-  // one of its windows is open. The next window then closes a little before
-  // that window's transform ends, so its own transform waits. A waiting
-  // transform starts in the cycle after the other's RB 65 is driven, that is
-  // TRANSFORM_CYCLES - QUEUE_START cycles after the other's last ring write,
-  // and CYCLES grows by the wait. The window ahead of the open one is gated
-  // off so that it frees its half at its close.
-  localparam int QUEUE_SHIFT = 684;
-  localparam int QUEUE_START = 4;
+  function automatic bit symbol_written(input int channel, input int symbol);
+    for (int entry = ROWS_PER_SYMBOL * 8 * symbol; entry < ROWS_PER_SYMBOL * 8 * (symbol + 1); entry++) begin
+      if (grid_sum[channel][entry] != 0 || grid_code[channel][entry] != 0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
 
-  task automatic queue_transform();
-    logic [31:0] count;
-    logic [31:0] value;
-    logic [55:0] pattern;
-    int          symbol;
-    realtime     first_close;
-    realtime     second_close;
-    int          waited;
-
-    // an even window, in half 0, whose predecessor has not opened yet
-    cfg_read(channel_register(3, CH_COUNT), count);
-    symbol = 2;
-    while (window_start(queue_period, symbol - 1) < count + 32'd200) begin
-      symbol += 2;
+  // The gate numbers a window from the PERIOD value that it reads
+  // (Crosswind-RTSA specification, section 7.1). Each channel's numbering
+  // only grows, so a symbol that a window would get from any other value
+  // stays empty.
+  bit    symbol_expected  [4][56];
+  string symbol_forbidden [4][56];
+  int    symbol_newest    [4];
+  int    decisions_checked;
+
+  function automatic int gate_symbol(input logic [31:0] window, input logic [31:0] period, output logic [31:0] stepped);
+    int distance;
+    int periods;
+    int offset;
+    distance = int'(window + 32'd548 - period);
+    periods = (distance >= 0) ? distance / 61440 : -((61439 - distance) / 61440);
+    stepped = period + 32'(periods * 61440);
+    offset = distance - periods * 61440;
+    return (offset < 1160) ? 0 : 1 + (offset - 1160) / 1096;
+  endfunction
+
+  task automatic clear_grid_plan();
+    decisions_checked = 0;
+    for (int c = 0; c < 4; c++) begin
+      symbol_newest[c] = 0;
+      for (int s = 0; s < 56; s++) begin
+        symbol_expected[c][s] = 1'b0;
+        symbol_forbidden[c][s] = "";
+      end
+      for (int entry = 0; entry < ENTRIES; entry++) begin
+        grid_sum[c][entry] = 0;
+        grid_code[c][entry] = '0;
+      end
     end
-    pattern = '1;
-    pattern[symbol - 1] = 1'b0;
-    cfg_write(TOP_TDD0, pattern[31:0]);
-    cfg_write(TOP_TDD1, {8'd0, pattern[55:32]});
+  endtask
 
-    wait_sample(3, window_start(queue_period, symbol) + 32'd150);
-    ssb_send(ssb_message(3, 0, queue_period + 32'(QUEUE_SHIFT)));
-    wait_sample(3, window_last(queue_period, symbol));
-    first_close = $realtime;
-    cfg_write(channel_register(3, CH_CYCLES), 32'd0);
-    wait_sample(3, window_last(queue_period + 32'(QUEUE_SHIFT), symbol));
-    second_close = $realtime;
-    core_cycles(TRANSFORM_CYCLES + 200);
-    cfg_read(channel_register(3, CH_CYCLES), value);
-    cfg_write(TOP_TDD0, 32'hffff_ffff);
-    cfg_write(TOP_TDD1, 32'h00ff_ffff);
-
-    // the closes follow the sample clock, so the wait is known to a cycle
-    waited = TRANSFORM_CYCLES - QUEUE_START - int'($floor((second_close - first_close) / core_period));
-    if (value !== 32'(TRANSFORM_CYCLES + waited) && value !== 32'(TRANSFORM_CYCLES + waited - 1)) begin
-      fail($sformatf("channel 3 CYCLES of a transform that waited %0d or %0d cycles for the other half's: %0d, expected %0d or %0d",
-                     waited - 1, waited, value, TRANSFORM_CYCLES + waited - 1, TRANSFORM_CYCLES + waited));
+  task automatic expect_symbol(input int channel, input int symbol, input string what);
+    if (symbol <= symbol_newest[channel] || symbol > 55) begin
+      fail($sformatf("%s: testbench plan numbers it %0d after %0d, so the grid cannot show it", what, symbol,
+                     symbol_newest[channel]));
     end
+    symbol_newest[channel] = symbol;
+    symbol_expected[channel][symbol] = 1'b1;
   endtask
 
-  function automatic bit symbol_written(input int channel, input int symbol);
-    for (int entry = ROWS_PER_SYMBOL * 8 * symbol; entry < ROWS_PER_SYMBOL * 8 * (symbol + 1); entry++) begin
-      if (race_sum[channel][entry] != 0 || race_code[channel][entry] != 0) begin
-        return 1'b1;
+  task automatic forbid_symbol(input int channel, input int symbol, input string why);
+    if (symbol_forbidden[channel][symbol] == "") begin
+      symbol_forbidden[channel][symbol] = why;
+    end
+  endtask
+
+  // after the last readout of the run
+  task automatic check_grid_plan();
+    int expected;
+    int forbidden;
+    expected = 0;
+    forbidden = 0;
+    for (int c = 0; c < 4; c++) begin
+      for (int s = 0; s < 56; s++) begin
+        expected += symbol_expected[c][s];
+        forbidden += (symbol_forbidden[c][s] != "");
+        if (symbol_expected[c][s] && symbol_forbidden[c][s] != "") begin
+          fail($sformatf("channel %0d symbol %0d is both expected and forbidden by the testbench plan, so %s is not checked",
+                         c, s, symbol_forbidden[c][s]));
+        end else if (symbol_expected[c][s] && !symbol_written(c, s)) begin
+          fail($sformatf("channel %0d: no RB power in symbol %0d (slot %0d symbol %0d)", c, s, s / 14, s % 14));
+        end else if (symbol_forbidden[c][s] != "" && symbol_written(c, s)) begin
+          fail($sformatf("channel %0d: RB powers in symbol %0d (slot %0d symbol %0d), %s", c, s, s / 14, s % 14,
+                         symbol_forbidden[c][s]));
+        end
       end
     end
-    return 1'b0;
+    if (decisions_checked > 0) begin
+      note($sformatf("%0d gate decisions checked", decisions_checked));
+    end
+    note($sformatf("%0d grid symbols checked written, %0d checked empty", expected, forbidden));
+  endtask
+
+  // Channel c's windows lie at channel_base[c] on the nominal grid, and
+  // every SSB message moves the numbering by whole symbols, so the windows
+  // keep their places. A message planned in cycle t + k with t the
+  // sym_valid cycle is used by the decision up to k = 1 (Crosswind-RTSA
+  // interface, section 12.3).
+  // The decision reads PERIOD in t + 4 and replies in t + 29. Measured on
+  // the RTL: sym_valid comes OPEN_DELAY cycles after the first clk_core edge
+  // that follows the clk_smp edge taking the window's second sample. A
+  // message accepted in cycle k is in PERIOD from k + PERIOD_LATENCY, and no
+  // decision replies sooner than REPLY_MINIMUM cycles after its read.
+  localparam int OPEN_DELAY     = 6;
+  localparam int PERIOD_LATENCY = 3;
+  localparam int REPLY_MINIMUM  = 2;
+  localparam int GATE_LIMIT     = 64;
+  localparam int DECIDED        = 29;
+
+  localparam int TRIAL_NONE  = -1;
+  localparam int TRIAL_FOUR  = 100;
+  localparam int TRIAL_EVERY = 101;
+  localparam int TRIAL_ALL   = 102;
+  localparam int LAST_TRIAL  = 12;
+
+  // single messages at t + 0 to t + 29, channels 0 and 1 in pairs
+  int trial_plan [4][LAST_TRIAL + 1] = '{
+    '{TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, 0, 2, TRIAL_ALL, 4, 6, 8, 10},
+    '{TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, TRIAL_NONE, 0, 2, TRIAL_ALL, 4, 6, 8, 10},
+    '{TRIAL_NONE, 12, TRIAL_FOUR, TRIAL_EVERY, 13, 14, 15, 16, TRIAL_ALL, 17, 18, 19, 20},
+    '{TRIAL_NONE, 21, 22, 23, 24, 25, 26, 27, TRIAL_ALL, 28, 29, TRIAL_EVERY, TRIAL_NONE}
+  };
+
+  logic [31:0] channel_base  [4];
+  logic [31:0] period_model  [4];
+  int          numbering     [4];
+  int          burst_base    [4];
+
+  // a period start that numbers channel c's windows ahead symbols on, a few
+  // periods early so that the gate must step it
+  function automatic logic [31:0] renumbered(input int channel, input int ahead, input int periods);
+    return channel_base[channel] - 32'(ahead * 1096) - 32'(periods * 61440);
   endfunction
 
-  // Channel 2's window of symbol PROBE_SYMBOL is renumbered by two SSB
-  // messages. The first reaches the gate just after sym_valid and may be
-  // taken. The second reaches it in the first cycle after the last one that a
-  // decision replying within GATE_REPLY_LIMIT cycles can use, and must not be
-  // taken. Measured on the frozen RTL: sym_valid follows the window's first
-  // sample on smp_iq by OPEN_LATENCY cycles, a message sent in cycle n reaches
-  // the gate in cycle n + MESSAGE_LATENCY, and gate_valid follows the
-  // decision by REPLY_LATENCY cycles.
-  localparam int GATE_REPLY_LIMIT = 64;
-  localparam int OPEN_LATENCY     = 20;
-  localparam int MESSAGE_LATENCY  = 3;
-  localparam int REPLY_LATENCY    = 2;
-  localparam int PROBE_SYMBOL     = 2;
-  localparam int EARLY_SHIFT      = 20;
-  localparam int LATE_SHIFT       = 30;
+  // Messages every cycle through each channel's decision, for the four
+  // channels in turn. Channels 0 and 1 decide first, then 2, then 3, and
+  // each takes its t + 1 message.
+  function automatic int burst_rank(input int channel);
+    return (channel < 2) ? 0 : channel - 1;
+  endfunction
 
-  task automatic probe_gate();
-    int unsigned request;
-    wait_sample(2, window_start(gate_period, PROBE_SYMBOL));
-    request = core_cycle + OPEN_LATENCY;
-    wait_cycle(request);
-    ssb_send(ssb_message(2, 0, gate_period - 32'(EARLY_SHIFT * 1096)));
-    wait_cycle(request + GATE_REPLY_LIMIT - REPLY_LATENCY - MESSAGE_LATENCY);
-    ssb_send(ssb_message(2, 0, gate_period - 32'(LATE_SHIFT * 1096)));
-  endtask
-
-  task automatic check_gate_probe();
-    string what;
-    what = $sformatf("channel 2, window of symbol %0d", PROBE_SYMBOL);
-    if (symbol_written(2, PROBE_SYMBOL + LATE_SHIFT)) begin
-      fail($sformatf("%s: numbered from an SSB message that reached the gate %0d cycles after sym_valid, so gate_valid came later than %0d cycles",
-                     what, GATE_REPLY_LIMIT - REPLY_LATENCY, GATE_REPLY_LIMIT));
-    end else if (symbol_written(2, PROBE_SYMBOL + EARLY_SHIFT)) begin
-      note($sformatf("%s: numbered from the early SSB message", what));
-    end else if (symbol_written(2, PROBE_SYMBOL)) begin
-      note($sformatf("%s: decided before the early SSB message", what));
+  task automatic plan_burst(input int channel, input int unsigned decision, output int unsigned last);
+    int order [4];
+    int target;
+    int ahead;
+    if (channel < 2) begin
+      order = '{0, 1, 2, 3};
+      for (int c = 0; c < 4; c++) begin
+        burst_base[c] = numbering[c];
+        numbering[c] = burst_base[c] + 4;
+      end
+    end else if (channel == 2) begin
+      order = '{3, 2, 0, 1};
     end else begin
-      fail($sformatf("%s: not transformed", what));
+      order = '{2, 3, 0, 1};
+    end
+    for (int k = 0; k < DECIDED + 3; k++) begin
+      target = order[k % 4];
+      if (burst_rank(target) > burst_rank(channel)) begin
+        ahead = burst_base[target] + 1;
+      end else if (burst_rank(target) == burst_rank(channel) && k < 4) begin
+        ahead = burst_base[target] + 2;
+      end else begin
+        ahead = burst_base[target] + 4;
+      end
+      plan_message(decision + k, target, renumbered(target, ahead, 1 + k % 3));
     end
+    last = decision + DECIDED + 2;
+  endtask
+
+  task automatic plan_trial(input int channel, input int trial, input int unsigned decision, output int unsigned last);
+    int base;
+    int ahead;
+    base = numbering[channel];
+    last = decision;
+    case (trial)
+      TRIAL_NONE: begin
+      end
+      TRIAL_FOUR: begin
+        // four messages 20 cycles apart, the last one past the reply limit
+        plan_message(decision, channel, renumbered(channel, base + 1, 1));
+        plan_message(decision + 20, channel, renumbered(channel, base + 3, 2));
+        plan_message(decision + 40, channel, renumbered(channel, base + 4, 3));
+        plan_message(decision + 60, channel, renumbered(channel, base + 5, 1));
+        numbering[channel] = base + 5;
+        last = decision + 60;
+      end
+      TRIAL_EVERY: begin
+        plan_message(decision, channel, renumbered(channel, base + 1, 1));
+        plan_message(decision + 1, channel, renumbered(channel, base + 2, 2));
+        for (int k = 2; k < DECIDED + 3; k++) begin
+          plan_message(decision + k, channel, renumbered(channel, base + 4, 1 + k % 3));
+        end
+        numbering[channel] = base + 4;
+        last = decision + DECIDED + 2;
+      end
+      TRIAL_ALL: begin
+        plan_burst(channel, decision, last);
+      end
+      default: begin
+        // channel 1 takes the cycle after channel 0's, on the same side of t + 1
+        ahead = base + ((trial <= 1) ? 1 : 2);
+        plan_message(decision + trial, channel, renumbered(channel, ahead, 1 + trial % 3));
+        if (channel == 0) begin
+          plan_message(decision + trial + 1, 1, renumbered(1, ahead, 2 + trial % 3));
+          numbering[1] = ahead;
+        end
+        numbering[channel] = ahead;
+        last = decision + trial + 1;
+      end
+    endcase
+  endtask
+
+  function automatic string after_sym(input int offset);
+    return (offset < 0) ? $sformatf("t - %0d", -offset) : $sformatf("t + %0d", offset);
+  endfunction
+
+  // PERIOD as the decision read it, and after it
+  task automatic check_decision(input int channel, input logic [31:0] window, input int unsigned decision);
+    logic [31:0] used;
+    logic [31:0] stepped;
+    logic [31:0] unused;
+    logic [31:0] value;
+    logic [31:0] values [$];
+    string       sources [$];
+    int          offset;
+    int          symbol;
+    int          other;
+    string       what;
+
+    what = $sformatf("channel %0d, window at sample %0d", channel, window);
+    used = period_model[channel];
+    values.push_back(used);
+    sources.push_back("PERIOD as it stood before the messages");
+    while (message_log[channel].size() > 0 && int'(message_log[channel][0].cycle - decision) <= 1) begin
+      used = message_log[channel][0].count;
+      values.push_back(used);
+      sources.push_back({"the SSB message accepted in cycle ", after_sym(int'(message_log[channel][0].cycle - decision))});
+      void'(message_log[channel].pop_front());
+    end
+    symbol = gate_symbol(window, used, stepped);
+    period_model[channel] = stepped;
+    while (message_log[channel].size() > 0 && int'(message_log[channel][0].cycle - core_cycle) < 0) begin
+      offset = int'(message_log[channel][0].cycle - decision);
+      period_model[channel] = message_log[channel][0].count;
+      values.push_back(period_model[channel]);
+      if (offset + PERIOD_LATENCY + REPLY_MINIMUM > GATE_LIMIT) begin
+        sources.push_back($sformatf("the SSB message accepted in cycle %s, so gate_valid came %0d or more cycles after sym_valid, against %0d",
+                                    after_sym(offset), offset + PERIOD_LATENCY + REPLY_MINIMUM, GATE_LIMIT));
+      end else begin
+        sources.push_back($sformatf("the SSB message accepted in cycle %s, after t + 1", after_sym(offset)));
+      end
+      void'(message_log[channel].pop_front());
+    end
+
+    expect_symbol(channel, symbol, what);
+    foreach (values[i]) begin
+      other = gate_symbol(window, values[i], unused);
+      if (other != symbol) begin
+        forbid_symbol(channel, other, $sformatf("so %s (sym_valid in cycle t = %0d) was numbered from %s, not %0d",
+                                                what, decision, sources[i], symbol));
+      end
+    end
+
+    decisions_checked++;
+    shared_read(TOP_PERIOD + 16'(channel), value);
+    if (value !== period_model[channel]) begin
+      fail($sformatf("%s (sym_valid in cycle t = %0d): PERIOD%0d reads %h after the decision, expected %h", what,
+                     decision, channel, value, period_model[channel]));
+    end
+  endtask
+
+  // every window of a channel from first to the last trial, channels 0 and 1 together
+  task automatic gate_trials(input int channel, input int first);
+    logic [31:0] window;
+    int unsigned taken;
+    int unsigned decision;
+    int unsigned last;
+    for (int n = first; n <= LAST_TRIAL; n++) begin
+      window = window_start(channel_base[channel], n);
+      sample_edge(channel, window + 32'd1, taken);
+      decision = taken + OPEN_DELAY;
+      plan_trial(channel, trial_plan[channel][n], decision, last);
+      wait_cycle(last + 40);
+      check_decision(channel, window, decision);
+      if (channel == 0) begin
+        check_decision(1, window, decision);
+      end
+    end
+    wait_sample(channel, window_last(channel_base[channel], LAST_TRIAL) + 32'd10);
   endtask
 
   task automatic test_races();
     logic [31:0] count;
     int          wrong;
 
-    for (int c = 0; c < 3; c++) begin
-      for (int entry = 0; entry < ENTRIES; entry++) begin
-        race_sum[c][entry] = 0;
-        race_code[c][entry] = '0;
-      end
-    end
+    clear_grid_plan();
 
     power_on_reset();
     wait_grid_ready("power-on");
@@ -1941,14 +2187,15 @@
     cfg_read(channel_register(0, CH_COUNT), count);
     // The period start moves the windows' last RB powers against the
     // 20-cycle grid of register writes, so that the aimed clears of CYCLES
-    // land 4, 3 and 3 cycles ahead of RB 65.
+    // land 4, 3 and 3 cycles ahead of RB 65. Channels 2 and 3 decide 100 and
+    // 200 samples after channels 0 and 1, clear of the CYCLES accesses.
     race_period = count + 32'd208;
-    gate_period = count + 32'd300;
-    queue_period = count + 32'd400;
-    ssb_send(ssb_message(0, 0, race_period));
-    ssb_send(ssb_message(1, 0, race_period));
-    ssb_send(ssb_message(2, 0, gate_period));
-    ssb_send(ssb_message(3, 0, queue_period));
+    channel_base = '{race_period, race_period, race_period + 32'd100, race_period + 32'd200};
+    for (int c = 0; c < 4; c++) begin
+      period_model[c] = channel_base[c];
+      numbering[c] = 0;
+      ssb_send(ssb_message(c, 0, channel_base[c]));
+    end
 
     fork
       begin
@@ -1958,29 +2205,34 @@
         collect_readout(4'b0001, "readout racing the updates");
       end
       begin
-        probe_gate();
+        watch_cycles(1, 5);
+      end
+      begin
+        gate_trials(0, 6);
       end
       begin
-        watch_cycles(1, 5);
+        gate_trials(2, 1);
+      end
+      begin
+        gate_trials(3, 1);
       end
     join
-    queue_transform();
 
     // streams stop, and the grids are read
     stop_streams();
-    core_cycles(12000);
+    core_cycles(7000);
     tready_mode = 2;
-    start_readout(4'b0111, 1'b1);
-    collect_readout(4'b0111, "readout after the streams");
+    start_readout(4'b1111, 1'b1);
+    collect_readout(4'b1111, "readout after the streams");
 
     // every update counted once
     wrong = 0;
     for (int entry = 0; entry < ENTRIES; entry++) begin
-      if (race_sum[0][entry] != race_sum[1][entry] || race_code[0][entry] != race_code[1][entry]) begin
+      if (grid_sum[0][entry] != grid_sum[1][entry] || grid_code[0][entry] != grid_code[1][entry]) begin
         if (wrong < 4) begin
           fail($sformatf("grid entry bank %0d row %0d lane %0d: channel 0 read %0d code %0d in all, channel 1 holds %0d code %0d",
-                         entry / (252 * 8), (entry / 8) % 252, entry % 8, race_sum[0][entry], race_code[0][entry],
-                         race_sum[1][entry], race_code[1][entry]));
+                         entry / (252 * 8), (entry / 8) % 252, entry % 8, grid_sum[0][entry], grid_code[0][entry],
+                         grid_sum[1][entry], grid_code[1][entry]));
         end
         wrong++;
       end
@@ -1993,7 +2245,143 @@
         fail($sformatf("channel 1 holds no power in symbol %0d, so nothing was raced", s));
       end
     end
-    check_gate_probe();
+    check_grid_plan();
+  endtask
+
+  // ===========================================================================
+  // Test: window spacing after a start count
+  // ===========================================================================
+  // In each round a start count places a window SPACING_DISTANCE samples
+  // behind the open window, arriving at the partition SPACING_ARRIVAL
+  // cycles from the last ring write of the window ahead of the open one.
+  // That window is gated off, so it frees its half at its close. A window
+  // placed fewer than OPEN_SPACING samples behind is not opened, and the
+  // next one is transformed without waiting. Measured on the RTL: the last
+  // ring write comes WRITE_DELAY cycles after the first clk_core edge that
+  // follows the clk_smp edge taking the window's last sample, and
+  // start_valid reaches the partition START_DELAY cycles after the SSB
+  // message's cycle.
+  localparam int SPACING_ROUNDS = 2;
+  localparam int OPEN_SPACING   = 768;
+  localparam int WRITE_DELAY    = 29;
+  localparam int START_DELAY    = 2;
+
+  // The channels' closes stay at least 6 samples apart, so that no two
+  // start counts share a cycle.
+  int spacing_distance [SPACING_ROUNDS][4] = '{'{300, 100, 520, 767}, '{768, 700, 548, 301}};
+  int spacing_arrival  [SPACING_ROUNDS][4] = '{'{-4, -3, -2, -1}, '{0, 1, 2, 3}};
+  int spacing_lead     [4]                 = '{0, 6, 12, 18};
+
+  task automatic check_cycles(input int channel, input string what);
+    logic [31:0] value;
+    shared_read(channel_register(channel, CH_CYCLES), value);
+    if (value > 32'd7000) begin
+      fail($sformatf("%s: CYCLES %0d, over the 7,000-cycle requirement", what, value));
+    end else if (value !== 32'(TRANSFORM_CYCLES)) begin
+      fail($sformatf("%s: CYCLES %0d, expected %0d", what, value, TRANSFORM_CYCLES));
+    end
+    shared_write(channel_register(channel, CH_CYCLES), 32'd0);
+  endtask
+
+  task automatic check_overrun(input int channel, input bit expected, input string what);
+    logic [31:0] value;
+    shared_read(channel_register(channel, CH_STATUS), value);
+    if (value[2] !== expected) begin
+      fail($sformatf("%s: STATUS.overrun is %b, expected %b", what, value[2], expected));
+    end
+    shared_write(channel_register(channel, CH_STATUS), 32'd4);
+  endtask
+
+  task automatic spacing_rounds(input int channel, input logic [31:0] period);
+    logic [31:0] placed;
+    int unsigned taken;
+    int          gated;
+    int          distance;
+    string       what;
+
+    for (int round = 0; round < SPACING_ROUNDS; round++) begin
+      gated = 4 * round;
+      distance = spacing_distance[round][channel];
+      what = $sformatf("channel %0d, start count placing a window %0d samples behind the open one, %0d cycles from the close ahead",
+                       channel, distance, spacing_arrival[round][channel]);
+
+      // the start count, around the close of the window ahead of the open one
+      placed = period + 32'(distance - 1096);
+      sample_edge(channel, window_last(period, gated), taken);
+      plan_message(taken + WRITE_DELAY + spacing_arrival[round][channel] - START_DELAY, channel, placed);
+
+      // the open window's transform
+      sample_edge(channel, window_last(period, gated + 1), taken);
+      wait_cycle(taken + WRITE_DELAY + TRANSFORM_CYCLES + 100);
+      check_cycles(channel, {what, ", open window"});
+
+      // the placed window, and the next one of its placement
+      wait_sample(channel, window_start(placed, gated + 2) + 32'd300);
+      check_overrun(channel, distance < OPEN_SPACING, {what, ", placed window"});
+      wait_sample(channel, window_start(placed, gated + 3) + 32'd300);
+      check_overrun(channel, 1'b0, {what, ", next window"});
+      sample_edge(channel, window_last(placed, gated + 3), taken);
+      wait_cycle(taken + WRITE_DELAY + TRANSFORM_CYCLES + 100);
+      check_cycles(channel, {what, ", placed and next window"});
+
+      forbid_symbol(channel, gated, $sformatf("which the TDD pattern gates off (%s)", what));
+      expect_symbol(channel, gated + 1, what);
+      if (distance < OPEN_SPACING) begin
+        forbid_symbol(channel, gated + 2, $sformatf("from the window that was not to open (%s)", what));
+      end else begin
+        expect_symbol(channel, gated + 2, what);
+      end
+      expect_symbol(channel, gated + 3, what);
+      period = placed;
+    end
+  endtask
+
+  task automatic test_start_spacing();
+    logic [31:0] count;
+    logic [55:0] pattern;
+
+    // a fresh core, the twiddle table kept
+    stop_streams();
+    core_cycles(100);
+    power_on_reset();
+    for (int c = 0; c < 4; c++) begin
+      stream_sent[c] = 0;
+      stream_limit[c] = 0;
+      samples_taken[c] = 0;
+    end
+    wait_grid_ready("power-on before the spacing rounds");
+    clear_grid_plan();
+
+    pattern = '1;
+    for (int round = 0; round < SPACING_ROUNDS; round++) begin
+      pattern[4 * round] = 1'b0;
+    end
+    cfg_write(TOP_TDD0, pattern[31:0]);
+    cfg_write(TOP_TDD1, {8'd0, pattern[55:32]});
+    cfg_write(TOP_REFLEVEL, 32'h1414_1414);
+    cfg_write(TOP_CTRL, 32'd1);
+    cfg_write(BROADCAST | 16'(CH_CTRL), 32'd1);
+    start_noise(4'b1111);
+    core_cycles(400);
+    cfg_read(channel_register(0, CH_COUNT), count);
+    for (int c = 0; c < 4; c++) begin
+      channel_base[c] = count + 32'd200 + 32'(spacing_lead[c]);
+      ssb_send(ssb_message(c, 0, channel_base[c]));
+    end
+
+    fork
+      spacing_rounds(0, channel_base[0]);
+      spacing_rounds(1, channel_base[1]);
+      spacing_rounds(2, channel_base[2]);
+      spacing_rounds(3, channel_base[3]);
+    join
+
+    stop_streams();
+    core_cycles(2000);
+    tready_mode = 2;
+    start_readout(4'b1111, 1'b0);
+    collect_readout(4'b1111, "readout after the spacing rounds");
+    check_grid_plan();
   endtask
 
   // ===========================================================================
@@ -2047,6 +2435,9 @@
           wait_grid_ready("power-on");
           run_case(case_name);
           check_transform_cycles(test_name == "workload");
+          if (test_name == "ssb_start") begin
+            test_start_spacing();
+          end
         end
       end
     endcase
