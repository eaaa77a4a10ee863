// =============================================================================
// reset_sync.sv : reset synchronizer with retiming stages
// =============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic async_n;
  logic sync1_n;
  logic sync2_n;
  logic retime1_n;
  logic retime2_n;

  // the pin cannot hold the synchronizer in reset while scan shifts
  assign async_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge async_n) begin
    if (!async_n) begin
      sync1_n <= 1'b0;
      sync2_n <= 1'b0;
    end else begin
      sync1_n <= 1'b1;
      sync2_n <= sync1_n;
    end
  end

  // Assertion leaves the synchronizer at any time, so two plain stages
  // retime it before any synchronous reset, clear or discard uses it.
  always_ff @(posedge clk) begin
    retime1_n <= sync2_n;
    retime2_n <= retime1_n;
  end

  assign reset = ~retime2_n;

endmodule
