// =============================================================================
// butterfly.sv : radix-2 decimation-in-frequency butterfly
// =============================================================================
module butterfly (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] top,
  input  logic [31:0] bottom,
  input  logic        rotate,
  input  logic [31:0] twiddle,
  input  logic        twiddle_valid,
  output logic [31:0] sum,
  output logic [31:0] product
);

  localparam int PRODUCT_LATENCY = 3;

  // ---------------------------------------------------------------------------
  // Sum and difference
  // ---------------------------------------------------------------------------
  logic [15:0] top_re;
  logic [15:0] top_im;
  logic [15:0] bottom_re;
  logic [15:0] bottom_im;

  assign top_re    = top[31:16];
  assign top_im    = top[15:0];
  assign bottom_re = bottom[31:16];
  assign bottom_im = bottom[15:0];

  // Twiddles of the second quadrant are applied as a turn by -j on the
  // difference followed by the first-quadrant entry, which only swaps the
  // subtractor inputs and keeps both multiplier operands at 16 bits.
  logic [15:0] minuend_re;
  logic [15:0] subtrahend_re;
  logic [15:0] minuend_im;
  logic [15:0] subtrahend_im;

  assign minuend_re    = rotate ? top_im : top_re;
  assign subtrahend_re = rotate ? bottom_im : bottom_re;
  assign minuend_im    = rotate ? bottom_re : top_im;
  assign subtrahend_im = rotate ? top_re : bottom_im;

  logic [31:0] sum_stage;
  logic [31:0] difference;
  logic [31:0] twiddle_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_stage    <= '0;
      difference   <= '0;
      twiddle_held <= '0;
    end else begin
      sum_stage[31:16]  <= top_re + bottom_re;
      sum_stage[15:0]   <= top_im + bottom_im;
      difference[31:16] <= minuend_re - subtrahend_re;
      difference[15:0]  <= minuend_im - subtrahend_im;
      if (twiddle_valid) begin
        twiddle_held <= twiddle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle product
  // ---------------------------------------------------------------------------
  complex_multiplier u_multiplier (
    .clk        (clk),
    .reset      (reset),
    .data_re    (difference[31:16]),
    .data_im    (difference[15:0]),
    .cosine     (twiddle_held[31:16]),
    .sine       (twiddle_held[15:0]),
    .product_re (product[31:16]),
    .product_im (product[15:0])
  );

  // ---------------------------------------------------------------------------
  // Sum delay to match the product
  // ---------------------------------------------------------------------------
  logic [31:0] sum_delay [PRODUCT_LATENCY];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int i = 0; i < PRODUCT_LATENCY; i++) begin
        sum_delay[i] <= '0;
      end
    end else begin
      sum_delay[0] <= sum_stage;
      for (int i = 1; i < PRODUCT_LATENCY; i++) begin
        sum_delay[i] <= sum_delay[i-1];
      end
    end
  end

  assign sum = sum_delay[PRODUCT_LATENCY-1];

endmodule
