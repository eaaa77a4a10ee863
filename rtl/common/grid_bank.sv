// =============================================================================
// grid_bank.sv : power grid bank, 256 x 256
// =============================================================================
module grid_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [255:0] rd
);

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wd),
    .rd_out  (rd)
  );

endmodule
