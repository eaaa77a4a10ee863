// =============================================================================
// rtsa_top.sv : Crosswind-RTSA top level
// =============================================================================
module rtsa_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_clk,

  input  logic         clk_smp0,
  input  logic         clk_smp1,
  input  logic         clk_smp2,
  input  logic         clk_smp3,
  input  logic         rst_smp0_n,
  input  logic         rst_smp1_n,
  input  logic         rst_smp2_n,
  input  logic         rst_smp3_n,
  input  logic [31:0]  smp0_iq,
  input  logic [31:0]  smp1_iq,
  input  logic [31:0]  smp2_iq,
  input  logic [31:0]  smp3_iq,
  input  logic         smp0_valid,
  input  logic         smp1_valid,
  input  logic         smp2_valid,
  input  logic         smp3_valid,

  input  logic [63:0]  ssb_data,
  input  logic         ssb_valid,
  output logic         ssb_ready,

  input  logic         clk_cfg,
  input  logic         rst_cfg_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         axis_aclk,
  output logic [127:0] axis_tdata,
  output logic         axis_tvalid,
  output logic         axis_tlast,
  input  logic         axis_tready,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic       clk_core_root;
  logic [3:0] clk_smp_root;
  logic       clk_cfg_root;
  logic       clk_fab;
  logic       core_reset;
  logic       cfg_reset_core;
  logic [3:0] smp_reset_core;
  logic       cfg_reset;
  logic       core_reset_cfg;
  logic [3:0] chan_rst_n;

  rst_clk u_rst_clk (
    .clk_core_pin   (clk_core),
    .clk_smp_pin    ({clk_smp3, clk_smp2, clk_smp1, clk_smp0}),
    .clk_cfg_pin    (clk_cfg),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .rst_smp_n      ({rst_smp3_n, rst_smp2_n, rst_smp1_n, rst_smp0_n}),
    .clk_core       (clk_core_root),
    .clk_smp        (clk_smp_root),
    .clk_cfg        (clk_cfg_root),
    .clk_fab        (clk_fab),
    .core_reset     (core_reset),
    .cfg_reset_core (cfg_reset_core),
    .smp_reset_core (smp_reset_core),
    .cfg_reset      (cfg_reset),
    .core_reset_cfg (core_reset_cfg),
    .chan_rst_n     (chan_rst_n)
  );

  assign axis_aclk = clk_fab;

  // ---------------------------------------------------------------------------
  // Configuration port and registers
  // ---------------------------------------------------------------------------

  logic             bus_valid;
  logic             bus_we;
  logic [15:0]      bus_addr;
  logic [31:0]      bus_wdata;
  logic             bus_done;
  logic [31:0]      bus_rdata;
  logic             bus_idle;

  logic [3:0]       reg_req;
  logic             reg_we;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [3:0]       reg_ack;
  logic [3:0][31:0] reg_rdata;

  logic             run;
  logic [55:0]      tdd;
  logic [3:0][5:0]  reference_level;
  logic             readout_start;
  logic [3:0]       readout_mask;
  logic             readout_clear;
  logic             readout_busy;
  logic             grid_ready;
  logic [3:0]       grid_ready_channel;
  logic [3:0]       timing_valid;
  logic [3:0]       sym_lock;
  logic [3:0]       saturation;
  logic [3:0]       saturation_clear;
  logic [3:0][31:0] period;

  cfg_if u_cfg_if (
    .clk_cfg        (clk_cfg_root),
    .cfg_reset      (cfg_reset),
    .core_reset_cfg (core_reset_cfg),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk_core       (clk_core_root),
    .core_reset     (core_reset),
    .cfg_reset_core (cfg_reset_core),
    .bus_valid      (bus_valid),
    .bus_we         (bus_we),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_rdata      (bus_rdata),
    .bus_idle       (bus_idle)
  );

  top_regs u_regs (
    .clk              (clk_core_root),
    .core_reset       (core_reset),
    .bus_valid        (bus_valid),
    .bus_we           (bus_we),
    .bus_addr         (bus_addr),
    .bus_wdata        (bus_wdata),
    .bus_done         (bus_done),
    .bus_rdata        (bus_rdata),
    .bus_idle         (bus_idle),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .run              (run),
    .tdd              (tdd),
    .reference_level  (reference_level),
    .readout_start    (readout_start),
    .readout_mask     (readout_mask),
    .readout_clear    (readout_clear),
    .readout_busy     (readout_busy),
    .grid_ready       (grid_ready),
    .timing_valid     (timing_valid),
    .sym_lock         (sym_lock),
    .saturation       (saturation),
    .saturation_clear (saturation_clear),
    .period           (period)
  );

  assign grid_ready = &grid_ready_channel;

  // ---------------------------------------------------------------------------
  // Slot timing and symbol gate
  // ---------------------------------------------------------------------------

  logic [3:0]       period_load;
  logic [31:0]      period_start;
  logic [3:0]       start_valid;
  logic [31:0]      start_count;
  logic [3:0]       sym_valid;
  logic [3:0][31:0] sym_start;
  logic [3:0]       gate_valid;
  logic [3:0]       gate_enable;
  logic [3:0][1:0]  gate_slot;
  logic [3:0][3:0]  gate_symbol;

  ssb u_ssb (
    .clk          (clk_core_root),
    .core_reset   (core_reset),
    .ssb_data     (ssb_data),
    .ssb_valid    (ssb_valid),
    .ssb_ready    (ssb_ready),
    .smp_reset    (smp_reset_core),
    .timing_valid (timing_valid),
    .period_load  (period_load),
    .period_start (period_start),
    .start_valid  (start_valid),
    .start_count  (start_count)
  );

  gate u_gate (
    .clk          (clk_core_root),
    .core_reset   (core_reset),
    .run          (run),
    .tdd          (tdd),
    .timing_valid (timing_valid),
    .period_load  (period_load),
    .period_start (period_start),
    .period       (period),
    .sym_valid    (sym_valid),
    .sym_start    (sym_start),
    .gate_valid   (gate_valid),
    .gate_enable  (gate_enable),
    .gate_slot    (gate_slot),
    .gate_symbol  (gate_symbol)
  );

  // ---------------------------------------------------------------------------
  // Channel partitions
  // ---------------------------------------------------------------------------

  logic [3:0]       rbp_valid;
  logic [3:0][6:0]  rbp_rb;
  logic [3:0][1:0]  rbp_slot;
  logic [3:0][3:0]  rbp_symbol;
  logic [3:0][15:0] rbp_mantissa;
  logic [3:0][5:0]  rbp_exponent;

  rtsa_channel u_chan0 (
    .clk_core     (clk_core_root),
    .rst_core_n   (chan_rst_n[0]),
    .clk_smp      (clk_smp_root[0]),
    .rst_smp_n    (rst_smp0_n),
    .smp_iq       (smp0_iq),
    .smp_valid    (smp0_valid),
    .start_valid  (start_valid[0]),
    .start_count  (start_count),
    .sym_valid    (sym_valid[0]),
    .sym_start    (sym_start[0]),
    .sym_lock     (sym_lock[0]),
    .gate_valid   (gate_valid[0]),
    .gate_enable  (gate_enable[0]),
    .gate_slot    (gate_slot[0]),
    .gate_symbol  (gate_symbol[0]),
    .rbp_valid    (rbp_valid[0]),
    .rbp_rb       (rbp_rb[0]),
    .rbp_slot     (rbp_slot[0]),
    .rbp_symbol   (rbp_symbol[0]),
    .rbp_mantissa (rbp_mantissa[0]),
    .rbp_exponent (rbp_exponent[0]),
    .reg_req      (reg_req[0]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[0]),
    .reg_rdata    (reg_rdata[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  rtsa_channel u_chan1 (
    .clk_core     (clk_core_root),
    .rst_core_n   (chan_rst_n[1]),
    .clk_smp      (clk_smp_root[1]),
    .rst_smp_n    (rst_smp1_n),
    .smp_iq       (smp1_iq),
    .smp_valid    (smp1_valid),
    .start_valid  (start_valid[1]),
    .start_count  (start_count),
    .sym_valid    (sym_valid[1]),
    .sym_start    (sym_start[1]),
    .sym_lock     (sym_lock[1]),
    .gate_valid   (gate_valid[1]),
    .gate_enable  (gate_enable[1]),
    .gate_slot    (gate_slot[1]),
    .gate_symbol  (gate_symbol[1]),
    .rbp_valid    (rbp_valid[1]),
    .rbp_rb       (rbp_rb[1]),
    .rbp_slot     (rbp_slot[1]),
    .rbp_symbol   (rbp_symbol[1]),
    .rbp_mantissa (rbp_mantissa[1]),
    .rbp_exponent (rbp_exponent[1]),
    .reg_req      (reg_req[1]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[1]),
    .reg_rdata    (reg_rdata[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  rtsa_channel u_chan2 (
    .clk_core     (clk_core_root),
    .rst_core_n   (chan_rst_n[2]),
    .clk_smp      (clk_smp_root[2]),
    .rst_smp_n    (rst_smp2_n),
    .smp_iq       (smp2_iq),
    .smp_valid    (smp2_valid),
    .start_valid  (start_valid[2]),
    .start_count  (start_count),
    .sym_valid    (sym_valid[2]),
    .sym_start    (sym_start[2]),
    .sym_lock     (sym_lock[2]),
    .gate_valid   (gate_valid[2]),
    .gate_enable  (gate_enable[2]),
    .gate_slot    (gate_slot[2]),
    .gate_symbol  (gate_symbol[2]),
    .rbp_valid    (rbp_valid[2]),
    .rbp_rb       (rbp_rb[2]),
    .rbp_slot     (rbp_slot[2]),
    .rbp_symbol   (rbp_symbol[2]),
    .rbp_mantissa (rbp_mantissa[2]),
    .rbp_exponent (rbp_exponent[2]),
    .reg_req      (reg_req[2]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[2]),
    .reg_rdata    (reg_rdata[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  rtsa_channel u_chan3 (
    .clk_core     (clk_core_root),
    .rst_core_n   (chan_rst_n[3]),
    .clk_smp      (clk_smp_root[3]),
    .rst_smp_n    (rst_smp3_n),
    .smp_iq       (smp3_iq),
    .smp_valid    (smp3_valid),
    .start_valid  (start_valid[3]),
    .start_count  (start_count),
    .sym_valid    (sym_valid[3]),
    .sym_start    (sym_start[3]),
    .sym_lock     (sym_lock[3]),
    .gate_valid   (gate_valid[3]),
    .gate_enable  (gate_enable[3]),
    .gate_slot    (gate_slot[3]),
    .gate_symbol  (gate_symbol[3]),
    .rbp_valid    (rbp_valid[3]),
    .rbp_rb       (rbp_rb[3]),
    .rbp_slot     (rbp_slot[3]),
    .rbp_symbol   (rbp_symbol[3]),
    .rbp_mantissa (rbp_mantissa[3]),
    .rbp_exponent (rbp_exponent[3]),
    .reg_req      (reg_req[3]),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[3]),
    .reg_rdata    (reg_rdata[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // the top's own chains are stitched in layout
  assign scan_out[19:16] = 4'b0000;

  // ---------------------------------------------------------------------------
  // Grids
  // ---------------------------------------------------------------------------

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][255:0] bank_wd;
  logic [7:0][255:0] bank_rd;
  logic [3:0]        read_request;
  logic              read_bank;
  logic [7:0]        read_row;
  logic              read_clear;
  logic [3:0]        read_grant;
  logic [3:0][255:0] read_data;

  grid u_grid0 (
    .clk              (clk_core_root),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rbp_valid        (rbp_valid[0]),
    .rbp_rb           (rbp_rb[0]),
    .rbp_slot         (rbp_slot[0]),
    .rbp_symbol       (rbp_symbol[0]),
    .rbp_mantissa     (rbp_mantissa[0]),
    .rbp_exponent     (rbp_exponent[0]),
    .reference_level  (reference_level[0]),
    .saturation_clear (saturation_clear[0]),
    .saturation       (saturation[0]),
    .ready            (grid_ready_channel[0]),
    .read_request     (read_request[0]),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_clear       (read_clear),
    .read_grant       (read_grant[0]),
    .read_data        (read_data[0]),
    .bank0_ce         (bank_ce[0]),
    .bank0_we         (bank_we[0]),
    .bank0_addr       (bank_addr[0]),
    .bank0_wd         (bank_wd[0]),
    .bank0_rd         (bank_rd[0]),
    .bank1_ce         (bank_ce[1]),
    .bank1_we         (bank_we[1]),
    .bank1_addr       (bank_addr[1]),
    .bank1_wd         (bank_wd[1]),
    .bank1_rd         (bank_rd[1])
  );

  grid u_grid1 (
    .clk              (clk_core_root),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rbp_valid        (rbp_valid[1]),
    .rbp_rb           (rbp_rb[1]),
    .rbp_slot         (rbp_slot[1]),
    .rbp_symbol       (rbp_symbol[1]),
    .rbp_mantissa     (rbp_mantissa[1]),
    .rbp_exponent     (rbp_exponent[1]),
    .reference_level  (reference_level[1]),
    .saturation_clear (saturation_clear[1]),
    .saturation       (saturation[1]),
    .ready            (grid_ready_channel[1]),
    .read_request     (read_request[1]),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_clear       (read_clear),
    .read_grant       (read_grant[1]),
    .read_data        (read_data[1]),
    .bank0_ce         (bank_ce[2]),
    .bank0_we         (bank_we[2]),
    .bank0_addr       (bank_addr[2]),
    .bank0_wd         (bank_wd[2]),
    .bank0_rd         (bank_rd[2]),
    .bank1_ce         (bank_ce[3]),
    .bank1_we         (bank_we[3]),
    .bank1_addr       (bank_addr[3]),
    .bank1_wd         (bank_wd[3]),
    .bank1_rd         (bank_rd[3])
  );

  grid u_grid2 (
    .clk              (clk_core_root),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rbp_valid        (rbp_valid[2]),
    .rbp_rb           (rbp_rb[2]),
    .rbp_slot         (rbp_slot[2]),
    .rbp_symbol       (rbp_symbol[2]),
    .rbp_mantissa     (rbp_mantissa[2]),
    .rbp_exponent     (rbp_exponent[2]),
    .reference_level  (reference_level[2]),
    .saturation_clear (saturation_clear[2]),
    .saturation       (saturation[2]),
    .ready            (grid_ready_channel[2]),
    .read_request     (read_request[2]),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_clear       (read_clear),
    .read_grant       (read_grant[2]),
    .read_data        (read_data[2]),
    .bank0_ce         (bank_ce[4]),
    .bank0_we         (bank_we[4]),
    .bank0_addr       (bank_addr[4]),
    .bank0_wd         (bank_wd[4]),
    .bank0_rd         (bank_rd[4]),
    .bank1_ce         (bank_ce[5]),
    .bank1_we         (bank_we[5]),
    .bank1_addr       (bank_addr[5]),
    .bank1_wd         (bank_wd[5]),
    .bank1_rd         (bank_rd[5])
  );

  grid u_grid3 (
    .clk              (clk_core_root),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .rbp_valid        (rbp_valid[3]),
    .rbp_rb           (rbp_rb[3]),
    .rbp_slot         (rbp_slot[3]),
    .rbp_symbol       (rbp_symbol[3]),
    .rbp_mantissa     (rbp_mantissa[3]),
    .rbp_exponent     (rbp_exponent[3]),
    .reference_level  (reference_level[3]),
    .saturation_clear (saturation_clear[3]),
    .saturation       (saturation[3]),
    .ready            (grid_ready_channel[3]),
    .read_request     (read_request[3]),
    .read_bank        (read_bank),
    .read_row         (read_row),
    .read_clear       (read_clear),
    .read_grant       (read_grant[3]),
    .read_data        (read_data[3]),
    .bank0_ce         (bank_ce[6]),
    .bank0_we         (bank_we[6]),
    .bank0_addr       (bank_addr[6]),
    .bank0_wd         (bank_wd[6]),
    .bank0_rd         (bank_rd[6]),
    .bank1_ce         (bank_ce[7]),
    .bank1_we         (bank_we[7]),
    .bank1_addr       (bank_addr[7]),
    .bank1_wd         (bank_wd[7]),
    .bank1_rd         (bank_rd[7])
  );

  grid_bank u_grid_bank0 (
    .clk  (clk_core_root),
    .ce   (bank_ce[0]),
    .we   (bank_we[0]),
    .addr (bank_addr[0]),
    .wd   (bank_wd[0]),
    .rd   (bank_rd[0])
  );

  grid_bank u_grid_bank1 (
    .clk  (clk_core_root),
    .ce   (bank_ce[1]),
    .we   (bank_we[1]),
    .addr (bank_addr[1]),
    .wd   (bank_wd[1]),
    .rd   (bank_rd[1])
  );

  grid_bank u_grid_bank2 (
    .clk  (clk_core_root),
    .ce   (bank_ce[2]),
    .we   (bank_we[2]),
    .addr (bank_addr[2]),
    .wd   (bank_wd[2]),
    .rd   (bank_rd[2])
  );

  grid_bank u_grid_bank3 (
    .clk  (clk_core_root),
    .ce   (bank_ce[3]),
    .we   (bank_we[3]),
    .addr (bank_addr[3]),
    .wd   (bank_wd[3]),
    .rd   (bank_rd[3])
  );

  grid_bank u_grid_bank4 (
    .clk  (clk_core_root),
    .ce   (bank_ce[4]),
    .we   (bank_we[4]),
    .addr (bank_addr[4]),
    .wd   (bank_wd[4]),
    .rd   (bank_rd[4])
  );

  grid_bank u_grid_bank5 (
    .clk  (clk_core_root),
    .ce   (bank_ce[5]),
    .we   (bank_we[5]),
    .addr (bank_addr[5]),
    .wd   (bank_wd[5]),
    .rd   (bank_rd[5])
  );

  grid_bank u_grid_bank6 (
    .clk  (clk_core_root),
    .ce   (bank_ce[6]),
    .we   (bank_we[6]),
    .addr (bank_addr[6]),
    .wd   (bank_wd[6]),
    .rd   (bank_rd[6])
  );

  grid_bank u_grid_bank7 (
    .clk  (clk_core_root),
    .ce   (bank_ce[7]),
    .we   (bank_we[7]),
    .addr (bank_addr[7]),
    .wd   (bank_wd[7]),
    .rd   (bank_rd[7])
  );

  // ---------------------------------------------------------------------------
  // Readout
  // ---------------------------------------------------------------------------

  readout u_readout (
    .clk_core     (clk_core_root),
    .clk_fab      (clk_fab),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .start        (readout_start),
    .mask         (readout_mask),
    .clear        (readout_clear),
    .busy         (readout_busy),
    .grid_ready   (grid_ready),
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_clear   (read_clear),
    .read_grant   (read_grant),
    .read_data    (read_data),
    .axis_tdata   (axis_tdata),
    .axis_tvalid  (axis_tvalid),
    .axis_tlast   (axis_tlast),
    .axis_tready  (axis_tready)
  );

endmodule
