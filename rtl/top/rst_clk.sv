// =============================================================================
// rst_clk.sv : clock roots, clk_fab divider and reset synchronizers
// =============================================================================
module rst_clk (
  input  logic       clk_core_pin,
  input  logic [3:0] clk_smp_pin,
  input  logic       clk_cfg_pin,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_core_n,
  input  logic       rst_cfg_n,
  input  logic [3:0] rst_smp_n,
  output logic       clk_core,
  output logic [3:0] clk_smp,
  output logic       clk_cfg,
  output logic       clk_fab,
  output logic       core_reset,
  output logic       cfg_reset_core,
  output logic [3:0] smp_reset_core,
  output logic       cfg_reset,
  output logic       core_reset_cfg,
  output logic [3:0] chan_rst_n
);

  // ---------------------------------------------------------------------------
  // Clock roots
  // ---------------------------------------------------------------------------

  clock_mux u_mux_core (
    .clk_func    (clk_core_pin),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_core)
  );

  for (genvar c = 0; c < 4; c++) begin : g_smp_root
    clock_mux u_mux_smp (
      .clk_func    (clk_smp_pin[c]),
      .clk_test    (scan_clk),
      .select_test (test_mode),
      .clk_out     (clk_smp[c])
    );
  end

  clock_mux u_mux_cfg (
    .clk_func    (clk_cfg_pin),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_cfg)
  );

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------

  reset_sync u_sync_core (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  reset_sync u_sync_core_cfg (
    .clk       (clk_cfg),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .reset     (core_reset_cfg)
  );

  reset_sync u_sync_cfg (
    .clk       (clk_cfg),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .reset     (cfg_reset)
  );

  reset_sync u_sync_cfg_core (
    .clk       (clk_core),
    .rst_n     (rst_cfg_n),
    .test_mode (test_mode),
    .reset     (cfg_reset_core)
  );

  for (genvar c = 0; c < 4; c++) begin : g_smp_reset
    reset_sync u_sync_smp (
      .clk       (clk_core),
      .rst_n     (rst_smp_n[c]),
      .test_mode (test_mode),
      .reset     (smp_reset_core[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Partition reset pipeline
  // ---------------------------------------------------------------------------

  logic [3:0] chan_reset_stage1;
  logic [3:0] chan_reset_stage2;

  always_ff @(posedge clk_core) begin
    chan_reset_stage1 <= {4{core_reset}};
    chan_reset_stage2 <= chan_reset_stage1;
  end

  assign chan_rst_n = ~chan_reset_stage2;

  // ---------------------------------------------------------------------------
  // clk_fab divider
  // ---------------------------------------------------------------------------

  logic core_reset_seen;
  logic divider_clear;
  logic fab_phase;
  logic clk_fab_gated;

  always_ff @(posedge clk_core) begin
    core_reset_seen <= core_reset;
  end

  // The divider is cleared only in the first cycle of the core reset, so
  // axis_aclk keeps running through it. The clear sits in the else branch so
  // that an unknown history after power-up still resolves to a cleared phase.
  assign divider_clear = core_reset & ~core_reset_seen;

  always_ff @(posedge clk_core) begin
    if (!divider_clear) begin
      fab_phase <= ~fab_phase;
    end else begin
      fab_phase <= 1'b0;
    end
  end

  clock_gate u_gate_fab (
    .clk       (clk_core),
    .enable    (fab_phase),
    .scan_en   (scan_en),
    .gated_clk (clk_fab_gated)
  );

  clock_mux u_mux_fab (
    .clk_func    (clk_fab_gated),
    .clk_test    (scan_clk),
    .select_test (test_mode),
    .clk_out     (clk_fab)
  );

endmodule
