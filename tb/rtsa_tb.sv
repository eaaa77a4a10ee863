// =============================================================================
// rtsa_tb.sv : self-checking testbench of rtsa_top
// =============================================================================
module rtsa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Constants
  // ===========================================================================
  localparam real SMP_PERIOD_NS  = 8.138;
  localparam real CFG_PERIOD_NS  = 20.0;
  localparam real SCAN_PERIOD_NS = 10.0;

  localparam real CORE_RESET_MIN_NS = 60.0;
  localparam real CFG_RESET_MIN_NS  = 60.0;
  localparam real SMP_RESET_MIN_NS  = 25.0;

  localparam int SAMPLE_DEPTH      = 1 << 19;
  localparam int BEATS_PER_CHANNEL = 1008;
  localparam int GRID_INIT_CYCLES  = 256;
  localparam int TRANSFORM_CYCLES  = 5623;

  // Synchronous resets reach the flops a few cycles after the pin, so the
  // monitors allow this many clk_core cycles before they expect reset outputs.
  localparam int RESET_GRACE_CYCLES = 10;
  localparam int CFG_GRACE_EDGES    = 4;

  localparam int ACCESS_DONE    = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;

  localparam int RESET_CORE = 0;
  localparam int RESET_CFG  = 1;
  localparam int RESET_SMP0 = 2;

  // top registers
  localparam logic [15:0] TOP_ID         = 16'h0000;
  localparam logic [15:0] TOP_CTRL       = 16'h0001;
  localparam logic [15:0] TOP_STATUS     = 16'h0002;
  localparam logic [15:0] TOP_SATURATION = 16'h0003;
  localparam logic [15:0] TOP_TDD0       = 16'h0004;
  localparam logic [15:0] TOP_TDD1       = 16'h0005;
  localparam logic [15:0] TOP_REFLEVEL   = 16'h0006;
  localparam logic [15:0] TOP_READOUT    = 16'h0007;
  localparam logic [15:0] TOP_PERIOD     = 16'h0008;

  localparam logic [31:0] ID_VALUE = 32'h5254_5341;

  // partition registers
  localparam logic [9:0] CH_CTRL    = 10'h100;
  localparam logic [9:0] CH_WINDOW  = 10'h101;
  localparam logic [9:0] CH_TRACK   = 10'h102;
  localparam logic [9:0] CH_STATUS  = 10'h103;
  localparam logic [9:0] CH_COUNT   = 10'h104;
  localparam logic [9:0] CH_CYCLES  = 10'h105;
  localparam logic [9:0] CH_WINDOWS = 10'h106;

  localparam logic [15:0] BROADCAST = 16'h2000;

  // ===========================================================================
  // Run options
  // ===========================================================================
  string       test_name      = "";
  string       case_name      = "";
  int unsigned seed           = 1;
  real         core_period    = 1.0;
  int          timeout_us     = 0;
  int          max_errors     = 3;
  int          stall_percent  = 0;
  real         cfg_timeout_ns = 30000.0;

  int          error_count    = 0;
  bit          monitors_on    = 1'b0;

  // ===========================================================================
  // Design ports
  // ===========================================================================
  logic         clk_core    = 1'b0;
  logic         clk_cfg     = 1'b0;
  logic         scan_clk    = 1'b0;
  logic         clk_smp [4] = '{default: 1'b0};

  logic         rst_core_n    = 1'b0;
  logic         rst_cfg_n     = 1'b0;
  logic         rst_smp_n [4] = '{default: 1'b0};

  logic [31:0]  smp_iq    [4] = '{default: 32'd0};
  logic         smp_valid [4] = '{default: 1'b0};

  logic [63:0]  ssb_data  = 64'd0;
  logic         ssb_valid = 1'b0;
  logic         ssb_ready;

  logic         cfg_req   = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [15:0]  cfg_addr  = 16'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;

  logic         axis_aclk;
  logic [127:0] axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic         axis_tready = 1'b0;

  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [19:0]  scan_in   = 20'd0;
  logic [19:0]  scan_out;

  rtsa_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_clk    (scan_clk),
    .clk_smp0    (clk_smp[0]),
    .clk_smp1    (clk_smp[1]),
    .clk_smp2    (clk_smp[2]),
    .clk_smp3    (clk_smp[3]),
    .rst_smp0_n  (rst_smp_n[0]),
    .rst_smp1_n  (rst_smp_n[1]),
    .rst_smp2_n  (rst_smp_n[2]),
    .rst_smp3_n  (rst_smp_n[3]),
    .smp0_iq     (smp_iq[0]),
    .smp1_iq     (smp_iq[1]),
    .smp2_iq     (smp_iq[2]),
    .smp3_iq     (smp_iq[3]),
    .smp0_valid  (smp_valid[0]),
    .smp1_valid  (smp_valid[1]),
    .smp2_valid  (smp_valid[2]),
    .smp3_valid  (smp_valid[3]),
    .ssb_data    (ssb_data),
    .ssb_valid   (ssb_valid),
    .ssb_ready   (ssb_ready),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .axis_aclk   (axis_aclk),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tready (axis_tready),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================
  task automatic finish_bench();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d error(s) in test %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    error_count++;
    if (error_count >= max_errors) begin
      finish_bench();
    end
  endtask

  task automatic note(input string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endtask

  // ===========================================================================
  // Random numbers
  // ===========================================================================
  // A private generator keeps the sequence equal in every simulator.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  // ===========================================================================
  // Addresses and messages
  // ===========================================================================
  function automatic logic [15:0] channel_register(input int channel, input logic [9:0] register);
    return 16'h1000 | (16'(channel) << 10) | 16'(register);
  endfunction

  function automatic logic [63:0] ssb_message(input int channel, input int slot, input logic [31:0] count);
    return {2'(channel), 2'(slot), 28'd0, count};
  endfunction

  function automatic logic [31:0] slot_offset(input int slot);
    case (slot)
      0:       return 32'd0;
      1:       return 32'd15408;
      2:       return 32'd30752;
      default: return 32'd46096;
    endcase
  endfunction

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // phase of each sample clock, ns
  real smp_phase [4] = '{0.7, 2.6, 4.9, 6.8};

  task automatic start_clocks();
    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #0.5;
        forever #(CFG_PERIOD_NS / 2.0) clk_cfg = ~clk_cfg;
      end
      begin
        #3.3;
        forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
      end
      begin
        #(smp_phase[0]);
        forever #(SMP_PERIOD_NS / 2.0) clk_smp[0] = ~clk_smp[0];
      end
      begin
        #(smp_phase[1]);
        forever #(SMP_PERIOD_NS / 2.0) clk_smp[1] = ~clk_smp[1];
      end
      begin
        #(smp_phase[2]);
        forever #(SMP_PERIOD_NS / 2.0) clk_smp[2] = ~clk_smp[2];
      end
      begin
        #(smp_phase[3]);
        forever #(SMP_PERIOD_NS / 2.0) clk_smp[3] = ~clk_smp[3];
      end
    join_none
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  int unsigned core_cycle = 0;

  always @(posedge clk_core) core_cycle++;

  task automatic wait_cycle(input int unsigned cycle);
    while (int'(cycle - core_cycle) > 0) begin
      @(negedge clk_core);
    end
  endtask

  // ===========================================================================
  // Reset bookkeeping
  // ===========================================================================
  int      core_reset_cycles  = 0;
  int      core_run_cycles    = 0;
  int      cfg_reset_edges    = 0;
  realtime core_release_time  = 0.0;
  realtime smp_release_time [4] = '{default: 0.0};

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      core_reset_cycles++;
      core_run_cycles = 0;
    end else begin
      core_reset_cycles = 0;
      core_run_cycles++;
    end
  end

  always @(negedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_reset_edges++;
    end else begin
      cfg_reset_edges = 0;
    end
  end

  always @(posedge rst_core_n) core_release_time = $realtime;

  task automatic assert_reset(input int which, input logic level);
    case (which)
      RESET_CORE: rst_core_n = level;
      RESET_CFG:  rst_cfg_n = level;
      default:    rst_smp_n[which - RESET_SMP0] = level;
    endcase
    if (which >= RESET_SMP0 && level) begin
      smp_release_time[which - RESET_SMP0] = $realtime;
    end
  endtask

  task automatic pulse_reset(input int which, input real length_ns);
    assert_reset(which, 1'b0);
    #(length_ns);
    assert_reset(which, 1'b1);
  endtask

  // every reset at its own minimum length, all starting together
  task automatic pulse_all_resets();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int c = 0; c < 4; c++) begin
      rst_smp_n[c] = 1'b0;
    end
    #(SMP_RESET_MIN_NS);
    for (int c = 0; c < 4; c++) begin
      assert_reset(RESET_SMP0 + c, 1'b1);
    end
    #(CORE_RESET_MIN_NS - SMP_RESET_MIN_NS);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  function automatic string reset_name(input int which);
    case (which)
      RESET_CORE: return "rst_core_n";
      RESET_CFG:  return "rst_cfg_n";
      default:    return $sformatf("rst_smp%0d_n", which - RESET_SMP0);
    endcase
  endfunction

  function automatic real reset_minimum(input int which);
    case (which)
      RESET_CORE: return CORE_RESET_MIN_NS;
      RESET_CFG:  return CFG_RESET_MIN_NS;
      default:    return SMP_RESET_MIN_NS;
    endcase
  endfunction

  // ===========================================================================
  // Sample streams
  // ===========================================================================
  int unsigned stream_sent   [4] = '{default: 0};
  int unsigned stream_limit  [4] = '{default: 0};
  int unsigned stream_length [4] = '{default: 0};
  bit          stream_noise  [4] = '{default: 1'b0};

  for (genvar c = 0; c < 4; c++) begin : stream
    logic [31:0] memory [0:SAMPLE_DEPTH-1];
    logic [31:0] noise_state = 32'h1357_9bdf + 32'(c);

    task automatic seed_noise(input logic [31:0] state);
      noise_state = state;
    endtask

    function automatic logic [31:0] noise_sample();
      noise_state ^= noise_state << 13;
      noise_state ^= noise_state >> 17;
      noise_state ^= noise_state << 5;
      return {{3{noise_state[28]}}, noise_state[28:16], {3{noise_state[12]}}, noise_state[12:0]};
    endfunction

    always @(negedge clk_smp[c]) begin
      if (stream_sent[c] < stream_limit[c]) begin
        smp_valid[c] = 1'b1;
        smp_iq[c] = stream_noise[c] ? noise_sample() : memory[stream_sent[c]];
        stream_sent[c]++;
      end else begin
        smp_valid[c] = 1'b0;
      end
    end

    task automatic load(input string path);
      int    file;
      int    lines;
      string line;
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s", path));
        return;
      end
      lines = 0;
      while ($fgets(line, file) > 0) begin
        if (line.len() > 1) begin
          lines++;
        end
      end
      $fclose(file);
      if (lines > SAMPLE_DEPTH) begin
        fail($sformatf("%s has %0d samples, the testbench holds %0d", path, lines, SAMPLE_DEPTH));
        return;
      end
      $readmemh(path, memory);
      stream_length[c] = lines;
    endtask
  end

  task automatic load_samples(input int channel, input string path);
    case (channel)
      0:       stream[0].load(path);
      1:       stream[1].load(path);
      2:       stream[2].load(path);
      default: stream[3].load(path);
    endcase
  endtask

  task automatic start_noise(input logic [3:0] channels);
    for (int c = 0; c < 4; c++) begin
      if (channels[c]) begin
        stream_noise[c] = 1'b1;
        stream_limit[c] = 32'hffff_ffff;
      end
    end
  endtask

  task automatic stop_streams();
    for (int c = 0; c < 4; c++) begin
      stream_limit[c] = stream_sent[c];
    end
  endtask

  // ===========================================================================
  // Register port requester
  // ===========================================================================
  bit      cfg_reset_seen   = 1'b0;
  realtime cfg_request_time = 0.0;
  realtime cfg_ack_time     = 0.0;
  int      cfg_hold_limit   = 0;

  // the requester belongs to the clk_cfg domain, so its own reset drops the request
  always @(negedge rst_cfg_n) begin
    cfg_req = 1'b0;
    cfg_reset_seen = 1'b1;
  end

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output int outcome);
    realtime start;
    read_data = 32'd0;
    outcome = ACCESS_DONE;

    // idle handshake
    @(negedge clk_cfg);
    start = $realtime;
    while (!rst_cfg_n || cfg_ack !== 1'b0) begin
      if ($realtime - start > cfg_timeout_ns) begin
        fail($sformatf("cfg_ack stays high, access to %h not started", address));
        outcome = ACCESS_TIMEOUT;
        return;
      end
      @(negedge clk_cfg);
    end

    // request
    cfg_reset_seen = 1'b0;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = write ? data : random_word();
    cfg_req = 1'b1;
    cfg_request_time = $realtime;

    // acknowledge
    forever begin
      @(negedge clk_cfg);
      if (cfg_reset_seen) begin
        outcome = ACCESS_ABORTED;
        cfg_req = 1'b0;
        return;
      end
      if (cfg_ack === 1'b1) begin
        read_data = cfg_rdata;
        cfg_ack_time = $realtime;
        break;
      end
      if ($realtime - cfg_request_time > cfg_timeout_ns) begin
        fail($sformatf("no cfg_ack for %s of %h after %0.0f ns", write ? "write" : "read", address, cfg_timeout_ns));
        outcome = ACCESS_TIMEOUT;
        cfg_req = 1'b0;
        return;
      end
    end

    // A slow host may keep the request a few cycles past the acknowledge,
    // which a core reset in that time must not turn into a second access.
    repeat (random_range(0, cfg_hold_limit)) begin
      @(negedge clk_cfg);
      if (cfg_reset_seen) begin
        break;
      end
    end
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    int          outcome;
    cfg_access(1'b1, address, data, unused, outcome);
    if (outcome == ACCESS_ABORTED) begin
      fail($sformatf("write of %h to %h aborted by rst_cfg_n", data, address));
    end
  endtask

  task automatic cfg_read(input logic [15:0] address, output logic [31:0] data);
    int outcome;
    cfg_access(1'b0, address, 32'd0, data, outcome);
    if (outcome == ACCESS_ABORTED) begin
      fail($sformatf("read of %h aborted by rst_cfg_n", address));
    end
  endtask

  task automatic cfg_check(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] value;
    cfg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h under mask %h", what, value, address, expected, mask));
    end
  endtask

  // ===========================================================================
  // SSB driver
  // ===========================================================================
  task automatic ssb_send(input logic [63:0] message);
    bit ready;
    int waited;
    @(negedge clk_core);
    ssb_data = message;
    ssb_valid = 1'b1;
    waited = 0;
    forever begin
      ready = ssb_ready;
      @(negedge clk_core);
      if (ready === 1'b1) begin
        break;
      end
      waited++;
      if (waited > 20000) begin
        fail($sformatf("SSB message %h not accepted", message));
        break;
      end
    end
    ssb_valid = 1'b0;
    ssb_data = random_word();
  endtask

  // ===========================================================================
  // AXI4-Stream sink
  // ===========================================================================
  logic [128:0] beat_queue [$];
  int           beats_outstanding = 0;
  int           beats_seen        = 0;
  int           tready_mode       = 2;
  int           tready_credit     = 0;
  realtime      first_beat_time   = 0.0;
  bit           hold_pending      = 1'b0;
  logic [127:0] hold_data         = 128'd0;
  logic         hold_last         = 1'b0;
  bit           core_reset_event  = 1'b0;

  always @(negedge rst_core_n) core_reset_event = 1'b1;

  always @(negedge axis_aclk) begin
    // ready for the coming edge
    case (tready_mode)
      0:       axis_tready = 1'b0;
      1:       axis_tready = 1'b1;
      3:       axis_tready = tready_credit > 0;
      default: axis_tready = random_range(0, 99) >= stall_percent;
    endcase

    if (monitors_on && !test_mode) begin
      // a held beat stays unchanged until taken, except across a core reset
      if (hold_pending && !core_reset_event && rst_core_n) begin
        if (axis_tvalid !== 1'b1) begin
          fail("axis_tvalid fell before the beat was taken");
        end else if (axis_tdata !== hold_data || axis_tlast !== hold_last) begin
          fail("axis_tdata or axis_tlast changed while the beat waited for axis_tready");
        end
      end
      core_reset_event = 1'b0;

      if (!rst_core_n && core_reset_cycles > RESET_GRACE_CYCLES && axis_tvalid !== 1'b0) begin
        fail("axis_tvalid is not low during rst_core_n");
      end

      if ($isunknown(axis_tvalid)) begin
        fail("axis_tvalid is unknown");
      end
      if (axis_tvalid === 1'b1 && axis_tready && $isunknown({axis_tlast, axis_tdata})) begin
        fail($sformatf("beat %h with tlast %b is unknown", axis_tdata, axis_tlast));
      end
      if (axis_tvalid === 1'b1 && axis_tready) begin
        if (beats_outstanding == 0) begin
          fail($sformatf("beat %h without a readout command", axis_tdata));
        end else begin
          beats_outstanding--;
        end
        if (beats_seen == 0) begin
          first_beat_time = $realtime;
        end
        beats_seen++;
        beat_queue.push_back({axis_tlast, axis_tdata});
        if (tready_mode == 3) begin
          tready_credit--;
        end
      end

      hold_pending = axis_tvalid === 1'b1 && !axis_tready;
      hold_data = axis_tdata;
      hold_last = axis_tlast;
    end else begin
      hold_pending = 1'b0;
    end
  end

  task automatic take_beat(output logic [128:0] beat, input real timeout_ns);
    realtime start;
    start = $realtime;
    while (beat_queue.size() == 0) begin
      if ($realtime - start > timeout_ns) begin
        fail($sformatf("no beat in %0.0f ns (%0d outstanding)", timeout_ns, beats_outstanding));
        beat = '0;
        return;
      end
      @(negedge clk_core);
    end
    beat = beat_queue.pop_front();
  endtask

  // ===========================================================================
  // Protocol monitors
  // ===========================================================================
  realtime last_fab_edge = 0.0;
  logic    previous_ack  = 1'b0;
  logic    previous_req  = 1'b0;
  bit      cfg_disturbed = 1'b0;

  always @(posedge axis_aclk) last_fab_edge = $realtime;

  // axis_aclk keeps running, even through rst_core_n
  always @(negedge clk_core) begin
    if (monitors_on && !test_mode) begin
      if ($realtime - last_fab_edge > 4.5 * core_period) begin
        fail($sformatf("axis_aclk stopped (rst_core_n = %b)", rst_core_n));
        last_fab_edge = $realtime;
      end
    end
  end

  // ssb_ready low in reset, high out of it
  always @(negedge clk_core) begin
    if (monitors_on && !test_mode) begin
      if (!rst_core_n && core_reset_cycles > RESET_GRACE_CYCLES && ssb_ready !== 1'b0) begin
        fail("ssb_ready is not low during rst_core_n");
      end
      if (rst_core_n && core_run_cycles > 32 && ssb_ready !== 1'b1) begin
        fail("ssb_ready is not high out of reset");
      end
    end
  end

  // four-phase order of cfg_req and cfg_ack
  always @(negedge clk_cfg) begin
    if (monitors_on && !test_mode) begin
      if (!rst_cfg_n || !rst_core_n) begin
        cfg_disturbed = 1'b1;
      end
      // an acknowledge already in its synchronizer may still rise as rst_cfg_n asserts
      if (cfg_ack === 1'b1 && previous_ack === 1'b0 && previous_req !== 1'b1) begin
        if (!(rst_cfg_n === 1'b0 && cfg_reset_edges <= CFG_GRACE_EDGES)) begin
          fail("cfg_ack rose without a request");
        end
      end
      if (cfg_ack === 1'b0 && previous_ack === 1'b1 && previous_req === 1'b1 && cfg_req && !cfg_disturbed) begin
        fail("cfg_ack fell while cfg_req was still high");
      end
      if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) begin
        fail("cfg_ack is unknown");
      end
      if (!cfg_req && !cfg_ack) begin
        cfg_disturbed = 1'b0;
      end
    end
    previous_ack = cfg_ack;
    previous_req = cfg_req;
  end

  // ===========================================================================
  // Common sequences
  // ===========================================================================
  task automatic power_on_reset();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    for (int c = 0; c < 4; c++) begin
      rst_smp_n[c] = 1'b0;
    end
    #100.0;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      assert_reset(RESET_SMP0 + c, 1'b1);
    end
    core_cycles(40);
    monitors_on = 1'b1;
  endtask

  task automatic wait_grid_ready(input string what);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    forever begin
      cfg_read(TOP_STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
      if ($realtime - start > 20000.0) begin
        fail($sformatf("%s: STATUS.grid_ready did not return", what));
        return;
      end
    end
  endtask

  task automatic wait_readout_idle(input string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      cfg_read(TOP_READOUT, value);
      if (value[31] === 1'b0) begin
        return;
      end
      if ($realtime - start > 200000.0) begin
        fail($sformatf("%s: readout stays busy", what));
        return;
      end
    end
  endtask

  task automatic start_readout(input logic [3:0] mask, input bit clear);
    beats_outstanding += $countones(mask) * BEATS_PER_CHANNEL;
    cfg_write(TOP_READOUT, {23'd0, clear, 4'd0, mask});
  endtask

  task automatic expect_zero_readout(input logic [3:0] mask, input string what);
    logic [128:0] beat;
    int           total;
    int           wrong;
    total = $countones(mask) * BEATS_PER_CHANNEL;
    wrong = 0;
    for (int i = 0; i < total; i++) begin
      take_beat(beat, 50000.0);
      if (beat[127:0] !== 128'd0 || beat[128] !== ((i % BEATS_PER_CHANNEL) == BEATS_PER_CHANNEL - 1)) begin
        if (wrong == 0) begin
          fail($sformatf("%s: beat %0d is tlast %b data %h, expected tlast %b and zero", what, i, beat[128],
                         beat[127:0], (i % BEATS_PER_CHANNEL) == BEATS_PER_CHANNEL - 1));
        end
        wrong++;
      end
    end
    if (wrong > 1) begin
      note($sformatf("%s: %0d of %0d beats wrong", what, wrong, total));
    end
  endtask

  task automatic expect_no_beats(input int cycles, input string what);
    int seen;
    seen = beats_seen;
    core_cycles(cycles);
    if (beats_seen != seen || beat_queue.size() != 0) begin
      fail($sformatf("%s: %0d unexpected beat(s)", what, beats_seen - seen));
      beat_queue.delete();
    end
  endtask

  // cos16 and sin16 per entry, written to all four channels
  task automatic load_twiddles();
    real angle;
    int  cosine;
    int  sine;
    for (int t = 0; t < 256; t++) begin
      angle = 2.0 * 3.141592653589793 * real'(t) / 1024.0;
      cosine = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
      sine = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
      cfg_write(BROADCAST | 16'(t), {cosine[15:0], sine[15:0]});
    end
  endtask

  // slot 0 of the channel begins a little ahead of its sample count
  task automatic send_timing(input int channel, output logic [31:0] start);
    logic [31:0] count;
    cfg_read(channel_register(channel, CH_COUNT), count);
    start = count + 32'd200;
    ssb_send(ssb_message(channel, 0, start));
  endtask

  task automatic start_traffic(input logic [3:0] channels);
    logic [31:0] start;
    cfg_write(TOP_CTRL, 32'd1);
    cfg_write(BROADCAST | 16'(CH_CTRL), 32'd1);
    start_noise(channels);
    core_cycles(400);
    for (int c = 0; c < 4; c++) begin
      if (channels[c]) begin
        send_timing(c, start);
      end
    end
  endtask

  task automatic wait_windows(input int channel, input logic [31:0] count, input string what);
    logic [31:0] value;
    realtime     start;
    start = $realtime;
    forever begin
      cfg_read(channel_register(channel, CH_WINDOWS), value);
      if (value >= count) begin
        return;
      end
      if ($realtime - start > 60000.0) begin
        fail($sformatf("%s: channel %0d closed %0d windows, waited for %0d", what, channel, value, count));
        return;
      end
    end
  endtask

  function automatic logic [31:0] random_reflevel(input logic [31:0] avoid);
    logic [31:0] value;
    do begin
      value = random_word() & 32'h3f3f_3f3f;
    end while (value == avoid || value == 32'd0);
    return value;
  endfunction

  function automatic logic [31:0] random_window(input logic [31:0] avoid);
    logic [31:0] value;
    do begin
      value = 32'(88 + 2 * random_range(0, 20));
    end while (value == avoid || value == 32'd96);
    return value;
  endfunction

  task automatic check_reset_values(input string what);
    cfg_check(TOP_ID,         ID_VALUE,       32'hffff_ffff, {what, ": ID"});
    cfg_check(TOP_CTRL,       32'd0,          32'hffff_ffff, {what, ": CTRL"});
    cfg_check(TOP_SATURATION, 32'd0,          32'hffff_ffff, {what, ": SATURATION"});
    cfg_check(TOP_TDD0,       32'hffff_ffff,  32'hffff_ffff, {what, ": TDD0"});
    cfg_check(TOP_TDD1,       32'h00ff_ffff,  32'hffff_ffff, {what, ": TDD1"});
    cfg_check(TOP_REFLEVEL,   32'd0,          32'hffff_ffff, {what, ": REFLEVEL"});
    cfg_check(TOP_STATUS,     32'd0,          32'h0000_fff2, {what, ": STATUS"});
    for (int c = 0; c < 4; c++) begin
      cfg_check(TOP_PERIOD + 16'(c),               32'd0,         32'hffff_ffff, $sformatf("%s: PERIOD%0d", what, c));
      cfg_check(channel_register(c, CH_CTRL),      32'd0,         32'hffff_ffff, $sformatf("%s: channel %0d CTRL", what, c));
      cfg_check(channel_register(c, CH_WINDOW),    32'd96,        32'hffff_ffff, $sformatf("%s: channel %0d WINDOW", what, c));
      cfg_check(channel_register(c, CH_TRACK),     32'h0000_4408, 32'hffff_ffff, $sformatf("%s: channel %0d TRACK", what, c));
      cfg_check(channel_register(c, CH_STATUS),    32'd0,         32'hffff_ffff, $sformatf("%s: channel %0d STATUS", what, c));
      cfg_check(channel_register(c, CH_CYCLES),    32'd0,         32'hffff_ffff, $sformatf("%s: channel %0d CYCLES", what, c));
      cfg_check(channel_register(c, CH_WINDOWS),   32'd0,         32'hffff_ffff, $sformatf("%s: channel %0d WINDOWS", what, c));
    end
  endtask

  // ===========================================================================
  // Case interpreter
  // ===========================================================================
  int expect_file = 0;
  int expect_line = 0;

  task automatic run_streams(input int unsigned count);
    realtime start;
    for (int c = 0; c < 4; c++) begin
      if (stream_length[c] < count) begin
        fail($sformatf("G %0h asks channel %0d for more samples than its file has (%0d)", count, c, stream_length[c]));
        return;
      end
      stream_noise[c] = 1'b0;
      if (stream_limit[c] < count) begin
        stream_limit[c] = count;
      end
    end
    start = $realtime;
    while (stream_sent[0] < count || stream_sent[1] < count || stream_sent[2] < count || stream_sent[3] < count) begin
      #100.0;
      if ($realtime - start > real'(count) * SMP_PERIOD_NS + 10000.0) begin
        fail("sample streams stalled");
        return;
      end
    end
  endtask

  task automatic case_readout(input logic [3:0] mask, input bit clear);
    logic [128:0] beat;
    logic [127:0] expected_data;
    logic [31:0]  expected_last;
    string        line;
    int           total;
    int           wrong;
    int           channel;
    int           ordinal;
    int           position;
    total = $countones(mask) * BEATS_PER_CHANNEL;
    wrong = 0;
    wait_readout_idle("O");
    start_readout(mask, clear);
    for (int i = 0; i < total; i++) begin
      line = "";
      while (line.len() < 2) begin
        if ($fgets(line, expect_file) <= 0) begin
          fail($sformatf("expect.hex ends at beat %0d of a readout of mask %h", i, mask));
          return;
        end
        expect_line++;
      end
      if ($sscanf(line, "%h %h", expected_last, expected_data) != 2) begin
        fail($sformatf("expect.hex line %0d cannot be read", expect_line));
        return;
      end
      take_beat(beat, 50000.0);
      if (beat[128] !== expected_last[0] || beat[127:0] !== expected_data) begin
        channel = 0;
        ordinal = 0;
        for (int c = 0; c < 4; c++) begin
          if (mask[c]) begin
            if (ordinal == i / BEATS_PER_CHANNEL) begin
              channel = c;
            end
            ordinal++;
          end
        end
        position = i % BEATS_PER_CHANNEL;
        if (wrong < 4) begin
          fail($sformatf("readout mask %h beat %0d (channel %0d bank %0d row %0d half %0d, expect.hex line %0d): seen tlast %b data %h, expected tlast %b data %h",
                         mask, i, channel, position / 504, (position % 504) / 2, position % 2, expect_line, beat[128],
                         beat[127:0], expected_last[0], expected_data));
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      note($sformatf("%0d of %0d beats differ in the readout of mask %h", wrong, total, mask));
    end
  endtask

  // Every transform of the cases starts at its window's close, so CYCLES
  // holds exactly TRANSFORM_CYCLES once a window has been transformed.
  task automatic check_transform_cycles(input bit report);
    logic [31:0] value;
    int          largest;
    largest = 0;
    for (int c = 0; c < 4; c++) begin
      cfg_read(channel_register(c, CH_CYCLES), value);
      if (int'(value) > largest) begin
        largest = int'(value);
      end
      if (value !== 32'd0 && value !== 32'(TRANSFORM_CYCLES)) begin
        fail($sformatf("channel %0d CYCLES is %0d, expected %0d (or 0 before the first transform)", c, value,
                       TRANSFORM_CYCLES));
      end
    end
    if (report) begin
      $display("FIGURE transform_cycles %0d", largest);
      if (largest == 0) begin
        fail("no transform was measured (CYCLES is 0 on every channel)");
      end
    end
  endtask

  task automatic run_case(input string name);
    string       directory;
    string       line;
    string       command;
    int          file;
    int          number;
    int          fields;
    logic [63:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] value;
    bit          ended;

    directory = {"tests/cases/", name, "/"};
    for (int c = 0; c < 4; c++) begin
      load_samples(c, $sformatf("%ssmp%0d.hex", directory, c));
    end
    expect_file = $fopen({directory, "expect.hex"}, "r");
    expect_line = 0;
    file = $fopen({directory, "config.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %sconfig.txt", directory));
      return;
    end

    number = 0;
    ended = 1'b0;
    while (!ended && $fgets(line, file) > 0) begin
      number++;
      command = "";
      void'($sscanf(line, "%s", command));
      if (command.len() == 0 || command.getc(0) == "#") begin
        continue;
      end
      first = '0;
      second = '0;
      third = '0;
      case (command)
        "W":     fields = $sscanf(line, "%s %h %h", command, first, second) - 2;
        "R":     fields = $sscanf(line, "%s %h %h %h", command, first, second, third) - 3;
        "O":     fields = $sscanf(line, "%s %h %h", command, first, second) - 2;
        "S":     fields = $sscanf(line, "%s %h", command, first) - 1;
        "G":     fields = $sscanf(line, "%s %h", command, first) - 1;
        "D":     fields = $sscanf(line, "%s %h", command, first) - 1;
        default: fields = 1;
      endcase
      if (fields != 1) begin
        fail($sformatf("config.txt line %0d cannot be read: %s", number, line));
        continue;
      end
      case (command)
        "W": begin
          cfg_write(first[15:0], second);
        end
        "R": begin
          cfg_read(first[15:0], value);
          if ((value & third) !== (second & third)) begin
            fail($sformatf("config.txt line %0d: read %h from %h, expected %h under mask %h", number, value,
                           first[15:0], second, third));
          end
        end
        "S": begin
          ssb_send(first);
        end
        "G": begin
          run_streams(first[31:0]);
        end
        "D": begin
          core_cycles(int'(first[31:0]));
        end
        "O": begin
          if (expect_file == 0) begin
            fail($sformatf("config.txt line %0d reads out, but %sexpect.hex is missing", number, directory));
          end else begin
            case_readout(first[3:0], second[0]);
          end
        end
        "E": begin
          ended = 1'b1;
        end
        default: begin
          fail($sformatf("config.txt line %0d: unknown command %s", number, command));
        end
      endcase
    end
    $fclose(file);
    if (!ended) begin
      fail("config.txt has no E command");
    end

    if (expect_file != 0) begin
      while ($fgets(line, expect_file) > 0) begin
        if (line.len() > 1) begin
          fail("expect.hex holds beats that no readout asked for");
          break;
        end
      end
      $fclose(expect_file);
    end
    expect_no_beats(2000, "after the case");
  endtask

  // ===========================================================================
  // Test: resets
  // ===========================================================================
  // a write meets a reset pulse that starts offset_ns after the request could rise
  task automatic reset_during_write(input int which, input real offset_ns, input int step);
    logic [15:0] address;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] reset_value;
    logic [31:0] value;
    logic [31:0] unused;
    int          outcome;
    realtime     write_ack;
    string       what;

    if (step % 2 == 0) begin
      address = TOP_REFLEVEL;
      reset_value = 32'd0;
      cfg_read(address, previous);
      written = random_reflevel(previous);
    end else begin
      address = channel_register((step / 2) % 4, CH_WINDOW);
      reset_value = 32'd96;
      cfg_read(address, previous);
      written = random_window(previous);
    end
    what = $sformatf("%s %0.0f ns into a write of %h to %h", reset_name(which), offset_ns, written, address);

    @(negedge clk_cfg);
    fork
      begin
        #30.0;
        cfg_access(1'b1, address, written, unused, outcome);
      end
      begin
        #(30.0 + offset_ns);
        pulse_reset(which, reset_minimum(which));
      end
    join
    write_ack = cfg_ack_time;

    // the next access starts in the first clk_cfg cycle after the reset ends
    cfg_check(TOP_ID, ID_VALUE, 32'hffff_ffff, {what, ": first access after reset"});
    cfg_read(address, value);
    if (which == RESET_CORE) begin
      if (outcome != ACCESS_DONE) begin
        fail({what, ": the write was never acknowledged"});
      end else if (write_ack > core_release_time && value !== written) begin
        fail($sformatf("%s: acknowledged after the reset, but reads %h", what, value));
      end else if (write_ack <= core_release_time && value !== reset_value) begin
        fail($sformatf("%s: acknowledged before the reset ended, but reads %h, not the reset value %h", what, value,
                       reset_value));
      end
    end else begin
      if (outcome == ACCESS_DONE && value !== written) begin
        fail($sformatf("%s: acknowledged, but reads %h", what, value));
      end else if (outcome == ACCESS_ABORTED && value !== written && value !== previous) begin
        fail($sformatf("%s: aborted, reads %h, neither the old %h nor the new value", what, value, previous));
      end else if (outcome == ACCESS_TIMEOUT) begin
        fail({what, ": the write hung"});
      end
    end

    // a later write takes effect once
    written = (step % 2 == 0) ? random_reflevel(value) : random_window(value);
    cfg_write(address, written);
    cfg_check(address, written, 32'hffff_ffff, {what, ": write after the reset"});
    if (which == RESET_CORE) begin
      wait_grid_ready(what);
    end
  endtask

  task automatic check_sample_restart(input int channel, input int unsigned sent_at_release, input string what);
    logic [31:0] count;
    int unsigned lowest;
    int unsigned highest;
    lowest = stream_sent[channel] - sent_at_release;
    cfg_read(channel_register(channel, CH_COUNT), count);
    highest = stream_sent[channel] - sent_at_release;
    if (count > highest || count + 16 < lowest) begin
      fail($sformatf("%s: channel %0d COUNT is %0d, but %0d to %0d samples were sent since the reset", what, channel,
                     count, lowest, highest));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] reflevel;
    logic [31:0] start;
    logic [31:0] counts [4];
    int unsigned sent_at_release;
    int          outcome;
    logic [31:0] unused;
    realtime     write_ack;
    logic [3:0]  channels;
    int          track_channel;
    logic [31:0] track_value;
    string       what;

    power_on_reset();
    wait_grid_ready("power-on");
    load_twiddles();

    // each reset alone in mid-traffic
    start_traffic(4'hf);
    reflevel = 32'h0a0b_0c0d;
    cfg_write(TOP_REFLEVEL, reflevel);
    wait_windows(0, 1, "traffic");

    // sample resets
    for (int c = 0; c < 4; c++) begin
      for (int d = 0; d < 4; d++) begin
        cfg_read(channel_register(d, CH_COUNT), counts[d]);
      end
      #(real'(random_range(0, 40)) + 0.37 * real'(c));
      what = $sformatf("rst_smp%0d_n alone", c);
      pulse_reset(RESET_SMP0 + c, SMP_RESET_MIN_NS);
      sent_at_release = stream_sent[c];
      check_sample_restart(c, sent_at_release, what);
      cfg_read(TOP_STATUS, value);
      if (value[4 + c] !== 1'b0) begin
        fail($sformatf("%s: timing valid of channel %0d did not clear (STATUS %h)", what, c, value));
      end
      if ((value[7:4] | (4'b1 << c)) !== 4'hf) begin
        fail($sformatf("%s: timing valid of the other channels changed (STATUS %h)", what, value));
      end
      cfg_check(channel_register(c, CH_STATUS), 32'd0, 32'h0000_0003, {what, ": partition STATUS placed and locked"});
      for (int d = 0; d < 4; d++) begin
        if (d != c) begin
          cfg_read(channel_register(d, CH_COUNT), value);
          if (value <= counts[d]) begin
            fail($sformatf("%s: channel %0d COUNT went from %0d to %0d", what, d, counts[d], value));
          end
        end
      end
      send_timing(c, start);
      cfg_check(TOP_PERIOD + 16'(c), start, 32'hffff_ffff, {what, ": PERIOD after a new SSB message"});
    end

    // register port reset while a write is in flight and a readout runs
    start_readout(4'hf, 1'b0);
    core_cycles(random_range(50, 400));
    what = "rst_cfg_n alone";
    fork
      cfg_access(1'b1, TOP_REFLEVEL, 32'h0102_0304, unused, outcome);
      begin
        #(real'(random_range(20, 80)));
        pulse_reset(RESET_CFG, CFG_RESET_MIN_NS);
      end
    join
    cfg_check(TOP_ID, ID_VALUE, 32'hffff_ffff, {what, ": first access after reset"});
    cfg_read(TOP_REFLEVEL, value);
    if (value !== reflevel && value !== 32'h0102_0304) begin
      fail($sformatf("%s: REFLEVEL reads %h", what, value));
    end
    cfg_check(TOP_STATUS, 32'h0000_00f1, 32'h0000_00f1, {what, ": STATUS grid_ready and timing valid"});
    wait_readout_drained(what);

    // core reset with a readout, a register write and an SSB message in flight
    start_readout(4'hf, 1'b0);
    core_cycles(random_range(100, 1500));
    what = "rst_core_n alone";
    fork
      cfg_access(1'b1, TOP_REFLEVEL, 32'h0102_0304, unused, outcome);
      begin
        #(real'(random_range(10, 120)));
        rst_core_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        core_cycles(RESET_GRACE_CYCLES);
        beats_outstanding = 0;
        beat_queue.delete();
        @(negedge clk_core);
        rst_core_n = 1'b1;
        ssb_send(ssb_message(2, 1, 32'd5000));
      end
    join
    write_ack = cfg_ack_time;
    cfg_check(TOP_ID, ID_VALUE, 32'hffff_ffff, {what, ": ID"});
    cfg_read(TOP_REFLEVEL, value);
    if (outcome != ACCESS_DONE) begin
      fail({what, ": the REFLEVEL write was never acknowledged"});
    end else if (value !== ((write_ack > core_release_time) ? 32'h0102_0304 : 32'd0)) begin
      fail($sformatf("%s: REFLEVEL reads %h, write acknowledged %0.1f ns %s the reset ended", what, value,
                     (write_ack > core_release_time) ? write_ack - core_release_time : core_release_time - write_ack,
                     (write_ack > core_release_time) ? "after" : "before"));
    end
    wait_grid_ready(what);
    expect_no_beats(2000, what);
    cfg_read(TOP_STATUS, value);
    if (value[7:4] !== 4'b0100) begin
      fail($sformatf("%s: timing valid is %b, expected only channel 2 from the SSB message after the reset", what,
                     value[7:4]));
    end
    cfg_check(TOP_PERIOD + 16'd2, 32'd5000 - slot_offset(1), 32'hffff_ffff, {what, ": PERIOD2 after the SSB message"});
    cfg_check(TOP_TDD0, 32'hffff_ffff, 32'hffff_ffff, {what, ": TDD0"});
    cfg_check(TOP_CTRL, 32'd0, 32'hffff_ffff, {what, ": CTRL"});
    for (int c = 0; c < 4; c++) begin
      cfg_check(channel_register(c, CH_CTRL), 32'd0, 32'hffff_ffff, $sformatf("%s: channel %0d CTRL", what, c));
      check_sample_restart(c, stream_sent[c] - 32'(int'(($realtime - core_release_time) / SMP_PERIOD_NS)), what);
    end
    stop_streams();
    core_cycles(100);

    // resets at minimum length in each cycle of a register transfer
    for (int kind = RESET_CORE; kind <= RESET_CFG; kind++) begin
      for (int step = 0; step < 24; step++) begin
        cfg_hold_limit = (step % 3 == 2) ? 10 : 0;
        reset_during_write(kind, -20.0 + 10.0 * real'(step) + real'(random_range(0, 9)), step);
      end
    end
    cfg_hold_limit = 0;

    // all resets together at minimum length from a random state
    for (int round = 0; round < 3; round++) begin
      what = $sformatf("all resets, round %0d", round);
      channels = 4'(random_range(1, 15));
      start_traffic(channels);
      if (random_range(0, 1) == 1) begin
        start_readout(4'(random_range(1, 15)), 1'(random_range(0, 1)));
      end
      cfg_write(TOP_REFLEVEL, random_reflevel(32'd0));
      core_cycles(random_range(100, 8000));
      track_channel = random_range(0, 3);
      track_value = random_word() & 32'h0000_ff1f;
      fork
        cfg_access(1'b1, channel_register(track_channel, CH_TRACK), track_value, unused, outcome);
        begin
          #(real'(random_range(0, 150)));
          pulse_all_resets();
        end
        begin
          wait (!rst_core_n);
          core_cycles(RESET_GRACE_CYCLES + 2);
          beats_outstanding = 0;
          beat_queue.delete();
        end
      join
      write_ack = cfg_ack_time;
      cfg_check(TOP_ID, ID_VALUE, 32'hffff_ffff, {what, ": first access after reset"});

      // a write acknowledged after the resets stands, any other is cleared
      if (outcome == ACCESS_DONE && write_ack > core_release_time) begin
        cfg_check(channel_register(track_channel, CH_TRACK), track_value, 32'hffff_ffff,
                  {what, ": TRACK written after the resets"});
        cfg_write(channel_register(track_channel, CH_TRACK), 32'h0000_4408);
      end else begin
        cfg_check(channel_register(track_channel, CH_TRACK), 32'h0000_4408, 32'hffff_ffff,
                  $sformatf("%s: TRACK, write %s", what, outcome == ACCESS_DONE ? "acknowledged before the reset ended" : "aborted"));
      end
      for (int c = 0; c < 4; c++) begin
        if (channels[c]) begin
          check_sample_restart(c, stream_sent[c] - 32'(int'(($realtime - smp_release_time[c]) / SMP_PERIOD_NS)), what);
        end
      end
      stop_streams();
      wait_grid_ready(what);
      check_reset_values(what);
      expect_no_beats(500, what);
    end

    // scan shift, then back to function
    what = "after scan shift";
    monitors_on = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (64) begin
      @(negedge scan_clk);
      scan_in = 20'(random_word());
      if ($isunknown(scan_out)) begin
        fail("scan_out is unknown during shift");
      end
    end
    scan_en = 1'b0;
    @(negedge scan_clk);
    test_mode = 1'b0;
    pulse_all_resets();
    core_cycles(40);
    monitors_on = 1'b1;
    if ($isunknown({ssb_ready, cfg_ack, axis_tvalid, axis_aclk})) begin
      fail({what, ": a control output is unknown"});
    end
    wait_grid_ready(what);
    check_reset_values(what);
    cfg_write(TOP_REFLEVEL, 32'h1122_3344 & 32'h3f3f_3f3f);
    cfg_check(TOP_REFLEVEL, 32'h1122_3344 & 32'h3f3f_3f3f, 32'hffff_ffff, what);
  endtask

  // the readout ahead of a register-port reset runs on to its last beat
  task automatic wait_readout_drained(input string what);
    realtime start;
    start = $realtime;
    while (beats_outstanding > 0) begin
      core_cycles(100);
      if ($realtime - start > 100000.0) begin
        fail($sformatf("%s: readout lost %0d beats", what, beats_outstanding));
        beats_outstanding = 0;
      end
    end
    beat_queue.delete();
  endtask

  // ===========================================================================
  // Test: readout across a core reset
  // ===========================================================================
  task automatic test_readout_reset();
    logic [128:0] beat;
    logic [31:0]  value;
    int           taken;
    bit           nonzero;
    realtime      start;
    string        what;

    what = "rst_core_n during a stalled readout";
    power_on_reset();
    wait_grid_ready("power-on");
    load_twiddles();
    start_traffic(4'b0011);
    cfg_write(TOP_REFLEVEL, 32'h0000_1010);

    // grid rows of two symbols hold power once the second transform is done
    wait_windows(0, 3, what);
    start = $realtime;
    forever begin
      cfg_read(channel_register(0, CH_CYCLES), value);
      if (value != 0) begin
        break;
      end
      if ($realtime - start > 30000.0) begin
        fail({what, ": channel 0 CYCLES stays 0 after a window closed"});
        break;
      end
    end
    core_cycles(200);

    // some beats, then a stall with a beat waiting
    taken = random_range(3, 60);
    tready_mode = 0;
    start_readout(4'hf, 1'b0);
    nonzero = 1'b0;
    for (int i = 0; i < taken; i++) begin
      tready_mode = 1;
      take_beat(beat, 50000.0);
      tready_mode = 0;
      if (beat[128] !== 1'b0) begin
        fail($sformatf("%s: beat %0d has tlast", what, i));
      end
      nonzero |= beat[127:0] !== 128'd0;
      core_cycles(random_range(0, 6));
    end
    core_cycles(200);
    beat_queue.delete();
    if (axis_tvalid !== 1'b1) begin
      fail($sformatf("%s: no beat waits after %0d beats of a four-channel readout", what, taken));
    end
    if (!nonzero) begin
      fail($sformatf("%s: the first %0d beats are zero, so the grid held no power before the reset", what, taken));
    end

    // reset with the beat still waiting
    rst_core_n = 1'b0;
    #(CORE_RESET_MIN_NS + real'(random_range(0, 30)));
    rst_core_n = 1'b1;
    beats_outstanding = 0;

    // nothing of the old readout comes out
    tready_mode = 2;
    stall_percent = 30;
    expect_no_beats(3000, what);
    cfg_check(TOP_READOUT, 32'd0, 32'h8000_0000, {what, ": READOUT busy"});
    cfg_check(TOP_STATUS, 32'd1, 32'd3, {what, ": STATUS grid_ready and readout_busy"});

    // grids come back zero
    start_readout(4'hf, 1'b0);
    expect_zero_readout(4'hf, {what, ": readout after the reset"});
    expect_no_beats(1000, what);
  endtask

  // ===========================================================================
  // Test: register-port reset with a partition access pending
  // ===========================================================================
  task automatic test_cfg_reset_pending();
    logic [31:0] value;
    logic [31:0] unused;
    logic [31:0] twiddle;
    int          outcome;
    realtime     issued;
    string       what;

    twiddle = 32'ha5a5_5a5a;
    what = "rst_cfg_n with a twiddle read pending";
    power_on_reset();
    wait_grid_ready("power-on");
    cfg_write(channel_register(0, 10'h005), twiddle);
    cfg_write(TOP_REFLEVEL, 32'h152a_0f33);
    start_traffic(4'b0001);

    // a twiddle read waits for the transform
    wait_windows(0, 1, what);
    issued = $realtime;
    cfg_read(channel_register(0, 10'h005), value);
    if (value !== twiddle) begin
      fail($sformatf("%s: twiddle 5 reads %h, expected %h", what, value, twiddle));
    end
    if (cfg_ack_time - issued < 2000.0 * core_period) begin
      fail($sformatf("%s: a twiddle read during the transform returned after %0.0f ns", what, cfg_ack_time - issued));
    end

    // the same with rst_cfg_n while it waits
    wait_windows(0, 2, what);
    fork
      cfg_access(1'b0, channel_register(0, 10'h005), 32'd0, unused, outcome);
      begin
        wait (cfg_req);
        #200.0;
        pulse_reset(RESET_CFG, CFG_RESET_MIN_NS);
      end
    join
    if (outcome != ACCESS_ABORTED) begin
      fail($sformatf("%s: the read was not pending when rst_cfg_n came", what));
    end

    cfg_read(channel_register(0, CH_STATUS), value);
    if (value === twiddle || value[31:21] !== 11'd0 || value[7:3] !== 5'd0 || value[1] !== 1'b1) begin
      fail($sformatf("%s: channel 0 STATUS reads %h", what, value));
    end
    cfg_check(TOP_REFLEVEL, 32'h152a_0f33, 32'hffff_ffff, {what, ": REFLEVEL"});
    cfg_write(channel_register(0, CH_WINDOW), 32'd120);
    cfg_check(channel_register(0, CH_WINDOW), 32'd120, 32'hffff_ffff, {what, ": WINDOW written after the reset"});
    cfg_write(TOP_REFLEVEL, 32'h0102_0304);
    cfg_check(TOP_REFLEVEL, 32'h0102_0304, 32'hffff_ffff, {what, ": REFLEVEL written after the reset"});
    cfg_check(channel_register(0, 10'h005), twiddle, 32'hffff_ffff, {what, ": twiddle 5"});
  endtask

  // ===========================================================================
  // Test: grid initialization and readout commands
  // ===========================================================================
  task automatic test_grid_init();
    logic [31:0] value;
    logic [31:0] unused;
    int          outcome;
    bit          early;
    string       what;

    power_on_reset();
    wait_grid_ready("power-on");
    check_reset_values("power-on");

    // unmapped addresses and the taper length clamp
    cfg_check(16'h0100, 32'd0, 32'hffff_ffff, "top address 0x0100");
    cfg_check(16'h3000, 32'd0, 32'hffff_ffff, "address 0x3000");
    cfg_check(channel_register(1, 10'h107), 32'd0, 32'hffff_ffff, "channel 1 address 0x107");
    cfg_write(channel_register(2, CH_WINDOW), 32'd200);
    cfg_check(channel_register(2, CH_WINDOW), 32'd128, 32'hffff_ffff, "WINDOW written 200");
    cfg_write(channel_register(2, CH_WINDOW), 32'd3);
    cfg_check(channel_register(2, CH_WINDOW), 32'd88, 32'hffff_ffff, "WINDOW written 3");
    cfg_write(channel_register(2, CH_WINDOW), 32'd101);
    cfg_check(channel_register(2, CH_WINDOW), 32'd100, 32'hffff_ffff, "WINDOW written 101");
    cfg_write(BROADCAST | 16'(CH_TRACK), 32'h0000_3612);
    for (int c = 0; c < 4; c++) begin
      cfg_check(channel_register(c, CH_TRACK), 32'h0000_3612, 32'hffff_ffff, $sformatf("channel %0d TRACK broadcast", c));
    end
    cfg_check(BROADCAST | 16'(CH_WINDOW), 32'd96, 32'hffff_ffff, "broadcast read of WINDOW");

    // the whole grid reads zero
    tready_mode = 2;
    stall_percent = 20;
    start_readout(4'hf, 1'b0);
    expect_zero_readout(4'hf, "readout after power-on");

    // a readout command ahead of grid_ready
    what = "readout written in the first cycle after rst_core_n";
    pulse_reset(RESET_CORE, CORE_RESET_MIN_NS);
    beats_seen = 0;
    start_readout(4'hf, 1'b0);
    cfg_read(TOP_STATUS, value);
    early = value[0] === 1'b0;
    if (!early) begin
      note("the readout command arrived after grid_ready, the early case is not covered");
    end
    expect_zero_readout(4'hf, what);
    if (first_beat_time < core_release_time + real'(GRID_INIT_CYCLES) * core_period) begin
      fail($sformatf("%s: first beat %0.1f ns after the reset, before the grid could be initialized", what,
                     first_beat_time - core_release_time));
    end

    // busy flags, and a command while busy is ignored
    what = "readout of channels 0 and 2";
    tready_mode = 0;
    start_readout(4'b0101, 1'b1);
    core_cycles(300);
    cfg_check(TOP_READOUT, 32'h8000_0105, 32'h8000_01ff, {what, ": READOUT while busy"});
    cfg_check(TOP_STATUS, 32'd3, 32'd3, {what, ": STATUS while busy"});
    cfg_write(TOP_READOUT, 32'h0000_0002);
    cfg_check(TOP_READOUT, 32'h8000_0105, 32'h8000_01ff, {what, ": READOUT after a command written while busy"});
    tready_mode = 2;
    expect_zero_readout(4'b0101, what);
    expect_no_beats(3000, {what, ": command written while busy"});
    cfg_check(TOP_READOUT, 32'd0, 32'h8000_0000, {what, ": READOUT after the last beat"});
    cfg_check(TOP_STATUS, 32'd1, 32'd3, {what, ": STATUS after the last beat"});

    // an empty mask starts nothing
    cfg_write(TOP_READOUT, 32'h0000_0100);
    expect_no_beats(2000, "readout command with an empty mask");
    cfg_check(TOP_READOUT, 32'd0, 32'h8000_0000, "READOUT after an empty mask");
  endtask

  // ===========================================================================
  // Test: sample link reset of channel 0
  // ===========================================================================
  task automatic test_sample_reset();
    logic [31:0] value;
    logic [31:0] start;
    logic [31:0] windows [4];
    logic [31:0] counts [4];
    int unsigned sent_at_release;
    string       what;

    what = "rst_smp0_n mid-stream";
    power_on_reset();
    wait_grid_ready("power-on");
    start_traffic(4'hf);
    for (int c = 0; c < 4; c++) begin
      wait_windows(c, 1, what);
    end
    cfg_check(TOP_STATUS, 32'h0000_00f0, 32'h0000_00f0, {what, ": timing valid before"});
    cfg_check(channel_register(0, CH_STATUS), 32'h2, 32'h2, {what, ": channel 0 placed before"});
    for (int c = 0; c < 4; c++) begin
      cfg_read(channel_register(c, CH_COUNT), counts[c]);
    end

    // reset somewhere inside a window
    #(real'(random_range(0, 4000)));
    pulse_reset(RESET_SMP0, SMP_RESET_MIN_NS + real'(random_range(0, 5)));
    sent_at_release = stream_sent[0];
    check_sample_restart(0, sent_at_release, what);
    cfg_read(TOP_STATUS, value);
    if (value[7:4] !== 4'b1110) begin
      fail($sformatf("%s: timing valid is %b, expected 1110", what, value[7:4]));
    end
    if (value[8] !== 1'b0) begin
      fail($sformatf("%s: channel 0 lock still reported (STATUS %h)", what, value));
    end
    cfg_check(channel_register(0, CH_STATUS), 32'd0, 32'h3, {what, ": channel 0 placed and locked"});
    for (int c = 1; c < 4; c++) begin
      cfg_read(channel_register(c, CH_COUNT), value);
      if (value <= counts[c]) begin
        fail($sformatf("%s: channel %0d COUNT went from %0d to %0d", what, c, counts[c], value));
      end
      cfg_check(channel_register(c, CH_STATUS), 32'h2, 32'h2, $sformatf("%s: channel %0d still placed", what, c));
    end

    // A window opened by mistake would close within two symbols, so channel 0
    // is watched that long while the others go on.
    for (int c = 0; c < 4; c++) begin
      cfg_read(channel_register(c, CH_WINDOWS), windows[c]);
    end
    core_cycles(20000);
    cfg_check(channel_register(0, CH_WINDOWS), windows[0], 32'hffff_ffff, {what, ": channel 0 windows without timing"});
    for (int c = 1; c < 4; c++) begin
      cfg_read(channel_register(c, CH_WINDOWS), value);
      if (value < windows[c] + 2) begin
        fail($sformatf("%s: channel %0d closed %0d windows after the reset of channel 0", what, c, value - windows[c]));
      end
    end
    check_sample_restart(0, sent_at_release, {what, ", later"});

    // a new SSB message brings channel 0 back
    send_timing(0, start);
    cfg_check(TOP_PERIOD, start, 32'hffff_ffff, {what, ": PERIOD0 after a new SSB message"});
    cfg_check(TOP_STATUS, 32'h0000_00f0, 32'h0000_00f0, {what, ": timing valid after a new SSB message"});
    cfg_check(channel_register(0, CH_STATUS), 32'h2, 32'h2, {what, ": channel 0 placed again"});
    wait_windows(0, windows[0] + 1, {what, ": channel 0 after a new SSB message"});
    check_transform_cycles(1'b0);
  endtask

  // ===========================================================================
  // Test: requests that meet
  // ===========================================================================
  // Channels 0 and 1 get the same samples on sample clocks of the same phase,
  // so their partitions run cycle for cycle alike. Channel 0's rows are read
  // out while its RB powers arrive, and channel 1 keeps the plain result.
  localparam int TAPER           = 96;
  localparam int ROWS_PER_SYMBOL = 9;
  localparam int ENTRIES         = 2 * 252 * 8;
  localparam int POWER_SPACING   = 6;

  // The readout holds four rows in its buffer, so taking the first beat of
  // row r lets it read row r + 4. Measured on the frozen RTL: the first grid
  // update of a window comes GRID_LATENCY cycles after its last sample is
  // driven, and a row is read READ_LATENCY cycles after the credit for that
  // beat is given.
  localparam int ROWS_AHEAD    = 4;
  localparam int GRID_LATENCY  = 5272;
  localparam int READ_LATENCY  = 5;

  logic [31:0] race_period;
  logic [31:0] gate_period;
  logic [31:0] queue_period;
  int unsigned race_sum  [3][ENTRIES];
  logic [9:0]  race_code [3][ENTRIES];
  semaphore    cfg_lock = new(1);

  function automatic logic [31:0] window_start(input logic [31:0] period, input int symbol);
    int offset;
    offset = (symbol == 0) ? 64 : 1160 + (symbol - 1) * 1096;
    return period + 32'(offset + 36 - TAPER / 2);
  endfunction

  function automatic logic [31:0] window_last(input logic [31:0] period, input int symbol);
    return window_start(period, symbol) + 32'(1024 + TAPER - 1);
  endfunction

  // returns as sample number is driven on smp_iq
  task automatic wait_sample(input int channel, input logic [31:0] number);
    wait (stream_sent[channel] > number);
  endtask

  task automatic shared_write(input logic [15:0] address, input logic [31:0] data);
    cfg_lock.get(1);
    cfg_write(address, data);
    cfg_lock.put(1);
  endtask

  task automatic shared_read(input logic [15:0] address, output logic [31:0] data);
    cfg_lock.get(1);
    cfg_read(address, data);
    cfg_lock.put(1);
  endtask

  // beats of one readout into the sums, channel by channel
  task automatic collect_readout(input logic [3:0] mask, input string what);
    logic [128:0] beat;
    int           channel;
    int           position;
    int           row;
    int           entry;
    channel = -1;
    for (int i = 0; i < $countones(mask) * BEATS_PER_CHANNEL; i++) begin
      if (i % BEATS_PER_CHANNEL == 0) begin
        do channel++; while (!mask[channel]);
      end
      take_beat(beat, 50000.0);
      position = i % BEATS_PER_CHANNEL;
      if (beat[128] !== (position == BEATS_PER_CHANNEL - 1)) begin
        fail($sformatf("%s: channel %0d beat %0d has tlast %b", what, channel, position, beat[128]));
      end
      if (channel < 3) begin
        row = position / 2;
        for (int lane = 0; lane < 4; lane++) begin
          entry = row * 8 + 4 * (position % 2) + lane;
          race_sum[channel][entry] += int'(beat[32 * lane + 10 +: 22]);
          if (beat[32 * lane +: 10] > race_code[channel][entry]) begin
            race_code[channel][entry] = beat[32 * lane +: 10];
          end
        end
      end
    end
  endtask

  // credit beats until count of them have gone since first
  task automatic release_beats(input int unsigned first, input int count);
    tready_credit = count - int'(beats_seen - first);
    wait (int'(beats_seen - first) >= count);
  endtask

  // Channel 0's clear-on-read readout is held one row short of a symbol's
  // rows, and then each row is read in the middle of the row's RB powers,
  // two cycles later from one row to the next.
  task automatic race_readout(input int first_symbol, input int symbols);
    int unsigned first;
    int unsigned burst;
    int          row;
    int          offset;
    tready_credit = 0;
    tready_mode = 3;
    first = beats_seen;
    cfg_lock.get(1);
    start_readout(4'b0001, 1'b1);
    cfg_lock.put(1);
    for (int s = first_symbol; s < first_symbol + symbols; s++) begin
      row = ROWS_PER_SYMBOL * s;
      release_beats(first, 2 * (row - ROWS_AHEAD));
      wait_sample(0, window_last(race_period, s));
      burst = core_cycle + GRID_LATENCY;
      for (int j = 0; j < ROWS_PER_SYMBOL; j++) begin
        offset = (j == ROWS_PER_SYMBOL - 1) ? 1 : 21 + 2 * (j % 3);
        wait_cycle(burst + POWER_SPACING * 8 * j + offset - READ_LATENCY);
        release_beats(first, 2 * (row + j - ROWS_AHEAD) + 1);
        release_beats(first, 2 * (row + j - ROWS_AHEAD) + 2);
      end
    end
    tready_mode = 2;
  endtask

  // CYCLES of channels 0 and 1 after each raced window, cleared first at the
  // window's close. From window AIMED_SYMBOL on, the clear lands 2 to 4
  // cycles ahead of the cycle in which RB 65 enters CYCLES, which must still
  // take it. Measured on the frozen RTL: a register write is made
  // WRITE_LANDING cycles after cfg_req rises, and RB 65 enters CYCLES
  // LAST_POWER cycles after the window's last sample is driven.
  localparam int AIMED_SYMBOL  = 3;
  localparam int WRITE_LANDING = 15;
  localparam int LAST_POWER    = 5657;

  task automatic watch_cycles(input int first_symbol, input int symbols);
    int unsigned last;
    int unsigned limit;
    int unsigned request;
    logic [31:0] value [2];
    string       what;
    for (int s = first_symbol; s < first_symbol + symbols; s++) begin
      wait_sample(0, window_last(race_period, s));
      last = core_cycle;
      if (s < AIMED_SYMBOL) begin
        wait_cycle(last + 200);
      end else begin
        limit = last + LAST_POWER - 2 - WRITE_LANDING;
        wait_cycle(limit - 40);
        @(negedge clk_cfg);
        @(negedge clk_core);
        request = core_cycle + 20;
        if (request + 20 <= limit) begin
          @(negedge clk_cfg);
          request += 20;
        end
      end
      shared_write(BROADCAST | 16'(CH_CYCLES), 32'd0);
      wait_cycle(last + 6000);
      for (int c = 0; c < 2; c++) begin
        shared_read(channel_register(c, CH_CYCLES), value[c]);
      end
      if (s < AIMED_SYMBOL) begin
        what = $sformatf("CYCLES cleared at the close of the window of symbol %0d", s);
      end else begin
        what = $sformatf("CYCLES cleared %0d cycles ahead of RB 65 of the window of symbol %0d",
                         last + LAST_POWER - request - WRITE_LANDING, s);
      end
      if (value[0] !== value[1]) begin
        fail($sformatf("%s: channel 0 reads %0d, channel 1 %0d", what, value[0], value[1]));
      end else if (value[0] !== TRANSFORM_CYCLES) begin
        fail($sformatf("%s: %0d, expected %0d", what, value[0], TRANSFORM_CYCLES));
      end
    end
  endtask

  // Channel 3's windows are placed again QUEUE_SHIFT samples later while
  // one of its windows is open. The next window then closes a little before
  // that window's transform ends, so its own transform waits. A waiting
  // transform starts in the cycle after the other's RB 65 is driven, that is
  // TRANSFORM_CYCLES - QUEUE_START cycles after the other's last ring write,
  // and CYCLES grows by the wait. The window ahead of the open one is gated
  // off so that it frees its half at its close.
  localparam int QUEUE_SHIFT = 684;
  localparam int QUEUE_START = 4;

  task automatic queue_transform();
    logic [31:0] count;
    logic [31:0] value;
    logic [55:0] pattern;
    int          symbol;
    realtime     first_close;
    realtime     second_close;
    int          waited;

    // an even window, in half 0, whose predecessor has not opened yet
    cfg_read(channel_register(3, CH_COUNT), count);
    symbol = 2;
    while (window_start(queue_period, symbol - 1) < count + 32'd200) begin
      symbol += 2;
    end
    pattern = '1;
    pattern[symbol - 1] = 1'b0;
    cfg_write(TOP_TDD0, pattern[31:0]);
    cfg_write(TOP_TDD1, {8'd0, pattern[55:32]});

    wait_sample(3, window_start(queue_period, symbol) + 32'd150);
    ssb_send(ssb_message(3, 0, queue_period + 32'(QUEUE_SHIFT)));
    wait_sample(3, window_last(queue_period, symbol));
    first_close = $realtime;
    cfg_write(channel_register(3, CH_CYCLES), 32'd0);
    wait_sample(3, window_last(queue_period + 32'(QUEUE_SHIFT), symbol));
    second_close = $realtime;
    core_cycles(TRANSFORM_CYCLES + 200);
    cfg_read(channel_register(3, CH_CYCLES), value);
    cfg_write(TOP_TDD0, 32'hffff_ffff);
    cfg_write(TOP_TDD1, 32'h00ff_ffff);

    // the closes follow the sample clock, so the wait is known to a cycle
    waited = TRANSFORM_CYCLES - QUEUE_START - int'($floor((second_close - first_close) / core_period));
    if (value !== 32'(TRANSFORM_CYCLES + waited) && value !== 32'(TRANSFORM_CYCLES + waited - 1)) begin
      fail($sformatf("channel 3 CYCLES of a transform that waited %0d or %0d cycles for the other half's: %0d, expected %0d or %0d",
                     waited - 1, waited, value, TRANSFORM_CYCLES + waited - 1, TRANSFORM_CYCLES + waited));
    end
  endtask

  function automatic bit symbol_written(input int channel, input int symbol);
    for (int entry = ROWS_PER_SYMBOL * 8 * symbol; entry < ROWS_PER_SYMBOL * 8 * (symbol + 1); entry++) begin
      if (race_sum[channel][entry] != 0 || race_code[channel][entry] != 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Channel 2's window of symbol PROBE_SYMBOL is renumbered by two SSB
  // messages. The first reaches the gate just after sym_valid and may be
  // taken. The second reaches it in the first cycle after the last one that a
  // decision replying within GATE_REPLY_LIMIT cycles can use, and must not be
  // taken. Measured on the frozen RTL: sym_valid follows the window's first
  // sample on smp_iq by OPEN_LATENCY cycles, a message sent in cycle n reaches
  // the gate in cycle n + MESSAGE_LATENCY, and gate_valid follows the
  // decision by REPLY_LATENCY cycles.
  localparam int GATE_REPLY_LIMIT = 64;
  localparam int OPEN_LATENCY     = 20;
  localparam int MESSAGE_LATENCY  = 3;
  localparam int REPLY_LATENCY    = 2;
  localparam int PROBE_SYMBOL     = 2;
  localparam int EARLY_SHIFT      = 20;
  localparam int LATE_SHIFT       = 30;

  task automatic probe_gate();
    int unsigned request;
    wait_sample(2, window_start(gate_period, PROBE_SYMBOL));
    request = core_cycle + OPEN_LATENCY;
    wait_cycle(request);
    ssb_send(ssb_message(2, 0, gate_period - 32'(EARLY_SHIFT * 1096)));
    wait_cycle(request + GATE_REPLY_LIMIT - REPLY_LATENCY - MESSAGE_LATENCY);
    ssb_send(ssb_message(2, 0, gate_period - 32'(LATE_SHIFT * 1096)));
  endtask

  task automatic check_gate_probe();
    string what;
    what = $sformatf("channel 2, window of symbol %0d", PROBE_SYMBOL);
    if (symbol_written(2, PROBE_SYMBOL + LATE_SHIFT)) begin
      fail($sformatf("%s: numbered from an SSB message that reached the gate %0d cycles after sym_valid, so gate_valid came later than %0d cycles",
                     what, GATE_REPLY_LIMIT - REPLY_LATENCY, GATE_REPLY_LIMIT));
    end else if (symbol_written(2, PROBE_SYMBOL + EARLY_SHIFT)) begin
      note($sformatf("%s: numbered from the early SSB message", what));
    end else if (symbol_written(2, PROBE_SYMBOL)) begin
      note($sformatf("%s: decided before the early SSB message", what));
    end else begin
      fail($sformatf("%s: not transformed", what));
    end
  endtask

  task automatic test_races();
    logic [31:0] count;
    int          wrong;

    for (int c = 0; c < 3; c++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        race_sum[c][entry] = 0;
        race_code[c][entry] = '0;
      end
    end

    power_on_reset();
    wait_grid_ready("power-on");
    load_twiddles();
    cfg_write(TOP_REFLEVEL, 32'h0014_1414);
    cfg_write(TOP_CTRL, 32'd1);
    cfg_write(BROADCAST | 16'(CH_CTRL), 32'd1);

    // same samples on channels 0 and 1
    stream[0].seed_noise(32'h1357_9bdf);
    stream[1].seed_noise(32'h1357_9bdf);
    start_noise(4'b1111);
    core_cycles(400);
    cfg_read(channel_register(0, CH_COUNT), count);
    // The period start moves the windows' last RB powers against the
    // 20-cycle grid of register writes, so that the aimed clears of CYCLES
    // land 4, 3 and 3 cycles ahead of RB 65.
    race_period = count + 32'd208;
    gate_period = count + 32'd300;
    queue_period = count + 32'd400;
    ssb_send(ssb_message(0, 0, race_period));
    ssb_send(ssb_message(1, 0, race_period));
    ssb_send(ssb_message(2, 0, gate_period));
    ssb_send(ssb_message(3, 0, queue_period));

    fork
      begin
        race_readout(1, 5);
      end
      begin
        collect_readout(4'b0001, "readout racing the updates");
      end
      begin
        probe_gate();
      end
      begin
        watch_cycles(1, 5);
      end
    join
    queue_transform();

    // streams stop, and the grids are read
    stop_streams();
    core_cycles(12000);
    tready_mode = 2;
    start_readout(4'b0111, 1'b1);
    collect_readout(4'b0111, "readout after the streams");

    // every update counted once
    wrong = 0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (race_sum[0][entry] != race_sum[1][entry] || race_code[0][entry] != race_code[1][entry]) begin
        if (wrong < 4) begin
          fail($sformatf("grid entry bank %0d row %0d lane %0d: channel 0 read %0d code %0d in all, channel 1 holds %0d code %0d",
                         entry / (252 * 8), (entry / 8) % 252, entry % 8, race_sum[0][entry], race_code[0][entry],
                         race_sum[1][entry], race_code[1][entry]));
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      note($sformatf("%0d grid entries differ between the raced and the plain channel", wrong));
    end
    for (int s = 1; s <= 5; s++) begin
      if (!symbol_written(1, s)) begin
        fail($sformatf("channel 1 holds no power in symbol %0d, so nothing was raced", s));
      end
    end
    check_gate_probe();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("period_ns=%f", core_period));
    random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    if (timeout_us == 0) begin
      timeout_us = (case_name.len() > 0) ? 4000 : 1000;
    end

    if (test_name == "races") begin
      smp_phase[1] = smp_phase[0];
    end
    start_clocks();
    fork
      begin
        #(real'(timeout_us) * 1000.0);
        $display("ERROR: watchdog expired after %0d us in test %s", timeout_us, test_name);
        error_count++;
        finish_bench();
      end
    join_none

    $display("test %s, case %s, seed %0d, clk_core period %0.3f ns", test_name, case_name, seed, core_period);
    case (test_name)
      "resets": begin
        test_resets();
        test_cfg_reset_pending();
      end
      "readout_reset":     test_readout_reset();
      "grid_init":         test_grid_init();
      "sample_reset":      test_sample_reset();
      "races":             test_races();
      default: begin
        if (case_name.len() == 0) begin
          fail($sformatf("unknown test %s and no case", test_name));
        end else begin
          tready_mode = 2;
          power_on_reset();
          wait_grid_ready("power-on");
          run_case(case_name);
          check_transform_cycles(test_name == "workload");
        end
      end
    endcase
    finish_bench();
  end

endmodule
