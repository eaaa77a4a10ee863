// =============================================================================
// reset_xcheck_tb.sv : control outputs known after the minimum resets
// =============================================================================
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD  = 1.0;
  localparam real CFG_PERIOD   = 20.0;
  localparam real SMP_PERIOD   = 8.138;
  localparam real CORE_RESET   = 60.0;
  localparam real CFG_RESET    = 60.0;
  localparam real SMP_RESET    = 25.0;
  localparam real POWER_UP     = 20.0;
  localparam real WATCH_LENGTH = 2000.0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic       clk_core   = 1'b0;
  logic       clk_cfg    = 1'b0;
  logic [3:0] clk_smp    = 4'b0;
  logic       rst_core_n = 1'b1;
  logic       rst_cfg_n  = 1'b1;
  logic [3:0] rst_smp_n  = 4'hf;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(CFG_PERIOD / 2) clk_cfg = ~clk_cfg;

  // The sample clocks start a quarter period apart, so no two links share
  // an edge.
  for (genvar link = 0; link < 4; link++) begin : g_sample_clock
    initial begin
      #(SMP_PERIOD * link / 4);
      forever #(SMP_PERIOD / 2) clk_smp[link] = ~clk_smp[link];
    end
  end

  // The resets are asserted once the clocks have run for a while, as at
  // power-up. The clk_fab divider is cleared by the start of rst_core_n, so a
  // reset already asserted at time zero would leave its phase unknown here,
  // although any phase serves in silicon.
  initial begin
    #(POWER_UP);
    rst_core_n = 1'b0;
    rst_cfg_n  = 1'b0;
    rst_smp_n  = 4'h0;
    fork
      #(CORE_RESET) rst_core_n = 1'b1;
      #(CFG_RESET) rst_cfg_n = 1'b1;
      #(SMP_RESET) rst_smp_n = 4'hf;
    join
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         ssb_ready;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         axis_aclk;
  logic [127:0] axis_tdata;
  logic         axis_tvalid;
  logic         axis_tlast;
  logic [19:0]  scan_out;

  rtsa_top dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_clk    (1'b0),
    .clk_smp0    (clk_smp[0]),
    .clk_smp1    (clk_smp[1]),
    .clk_smp2    (clk_smp[2]),
    .clk_smp3    (clk_smp[3]),
    .rst_smp0_n  (rst_smp_n[0]),
    .rst_smp1_n  (rst_smp_n[1]),
    .rst_smp2_n  (rst_smp_n[2]),
    .rst_smp3_n  (rst_smp_n[3]),
    .smp0_iq     (32'd0),
    .smp1_iq     (32'd0),
    .smp2_iq     (32'd0),
    .smp3_iq     (32'd0),
    .smp0_valid  (1'b0),
    .smp1_valid  (1'b0),
    .smp2_valid  (1'b0),
    .smp3_valid  (1'b0),
    .ssb_data    (64'd0),
    .ssb_valid   (1'b0),
    .ssb_ready   (ssb_ready),
    .clk_cfg     (clk_cfg),
    .rst_cfg_n   (rst_cfg_n),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (16'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .axis_aclk   (axis_aclk),
    .axis_tdata  (axis_tdata),
    .axis_tvalid (axis_tvalid),
    .axis_tlast  (axis_tlast),
    .axis_tready (1'b1),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Watch
  // ---------------------------------------------------------------------------
  // Every control output is sampled on both clk_core edges from the moment
  // the last reset is released, so that axis_aclk is seen in both phases.
  int   samples  = 0;
  int   unknown  = 0;
  int   aclk_low = 0;
  int   aclk_high = 0;
  logic watching = 1'b0;

  initial begin
    #(POWER_UP + (CORE_RESET > CFG_RESET ? CORE_RESET : CFG_RESET));
    watching = 1'b1;
    #(WATCH_LENGTH);
    $display("FIGURE xcheck_samples %0d", samples);
    $display("FIGURE xcheck_unknown %0d", unknown);
    $display("FIGURE axis_aclk_samples %0d low %0d high", aclk_low, aclk_high);
    if (unknown == 0 && aclk_low > 0 && aclk_high > 0) begin
      $display("XCHECK PASS");
    end else begin
      if (aclk_low == 0 || aclk_high == 0) begin
        $display("ERROR axis_aclk does not toggle after reset");
      end
      $display("XCHECK FAIL");
    end
    $finish;
  end

  task automatic look(input string name, input logic [19:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("ERROR %0.3f ns: %s is %b after reset", $realtime, name, value);
      end
    end
  endtask

  always @(clk_core) begin
    if (watching) begin
      #(CORE_PERIOD / 4);
      samples++;
      look("ssb_ready", 20'(ssb_ready));
      look("cfg_ack", 20'(cfg_ack));
      look("axis_tvalid", 20'(axis_tvalid));
      look("axis_tlast", 20'(axis_tlast));
      look("axis_aclk", 20'(axis_aclk));
      look("scan_out", scan_out);
      aclk_low += axis_aclk === 1'b0;
      aclk_high += axis_aclk === 1'b1;
    end
  end

endmodule
