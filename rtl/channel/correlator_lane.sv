// =============================================================================
// correlator_lane.sv : one timing hypothesis, gated lag-product sums
// =============================================================================
module correlator_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        active,
  input  logic [24:0] product_real,
  input  logic [24:0] product_imag,
  input  logic [24:0] product_energy,
  output logic [31:0] sum_real,
  output logic [31:0] sum_imag,
  output logic [31:0] sum_energy
);

  // Each sum is kept as two 16-bit halves, which keeps the adders short. The
  // carry out of the low half is registered and goes into the high half with
  // the next product. The carry of the last product is added at the output,
  // which is read only after the window.
  logic        lane_clk;
  logic [2:0]  carry;
  logic [15:0] low_real;
  logic [15:0] low_imag;
  logic [15:0] low_energy;
  logic [15:0] high_real;
  logic [15:0] high_imag;
  logic [15:0] high_energy;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (reset | clear | active),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (reset || clear) begin
      carry       <= '0;
      low_real    <= '0;
      low_imag    <= '0;
      low_energy  <= '0;
      high_real   <= '0;
      high_imag   <= '0;
      high_energy <= '0;
    end else begin
      {carry[0], low_real}   <= {1'b0, low_real} + {1'b0, product_real[15:0]};
      {carry[1], low_imag}   <= {1'b0, low_imag} + {1'b0, product_imag[15:0]};
      {carry[2], low_energy} <= {1'b0, low_energy} + {1'b0, product_energy[15:0]};
      high_real   <= high_real + {{7{product_real[24]}}, product_real[24:16]} + {15'd0, carry[0]};
      high_imag   <= high_imag + {{7{product_imag[24]}}, product_imag[24:16]} + {15'd0, carry[1]};
      high_energy <= high_energy + {7'd0, product_energy[24:16]} + {15'd0, carry[2]};
    end
  end

  assign sum_real   = {high_real + {15'd0, carry[0]}, low_real};
  assign sum_imag   = {high_imag + {15'd0, carry[1]}, low_imag};
  assign sum_energy = {high_energy + {15'd0, carry[2]}, low_energy};

endmodule
