// =============================================================================
// rtsa_top.sv : top ports with cfg_ack from a flop never reset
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
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic fab_phase;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      ssb_ready   <= 1'b0;
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
      fab_phase   <= 1'b0;
    end else begin
      ssb_ready   <= 1'b1;
      axis_tvalid <= 1'b0;
      axis_tlast  <= 1'b0;
      fab_phase   <= ~fab_phase;
    end
  end

  // the acknowledge toggles on requests and is never cleared
  always_ff @(posedge clk_cfg) begin
    cfg_ack <= cfg_ack ^ cfg_req;
  end

  assign axis_aclk  = fab_phase;
  assign cfg_rdata  = '0;
  assign axis_tdata = '0;
  assign scan_out   = '0;

endmodule
