// =============================================================================
// complex_multiplier.sv : pipelined twiddle product with rounding
// =============================================================================
module complex_multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] data_re,
  input  logic [15:0] data_im,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [15:0] product_re,
  output logic [15:0] product_im
);

  // Sums are kept modulo 2^31 because only bits [30:15] survive the
  // rounding shift, which also makes the final carry chain shorter.
  localparam int WIDTH = 31;
  localparam logic [WIDTH-1:0] ROUND_ADD = WIDTH'(16384);
  localparam logic [WIDTH-1:0] ROUND_SUB = WIDTH'(16386);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each 16x16 product is split on the twiddle side into a signed high byte
  // and an unsigned low byte, so that a stage holds only a 16x8 multiply.
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign cos_high = cosine[15:8];
  assign cos_low  = {1'b0, cosine[7:0]};
  assign sin_high = sine[15:8];
  assign sin_low  = {1'b0, sine[7:0]};

  logic signed [23:0] re_cos_high;
  logic signed [23:0] re_cos_low;
  logic signed [23:0] im_sin_high;
  logic signed [23:0] im_sin_low;
  logic signed [23:0] im_cos_high;
  logic signed [23:0] im_cos_low;
  logic signed [23:0] re_sin_high;
  logic signed [23:0] re_sin_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      re_cos_high <= '0;
      re_cos_low  <= '0;
      im_sin_high <= '0;
      im_sin_low  <= '0;
      im_cos_high <= '0;
      im_cos_low  <= '0;
      re_sin_high <= '0;
      re_sin_low  <= '0;
    end else begin
      re_cos_high <= $signed(data_re) * cos_high;
      re_cos_low  <= $signed(data_re) * cos_low;
      im_sin_high <= $signed(data_im) * sin_high;
      im_sin_low  <= $signed(data_im) * sin_low;
      im_cos_high <= $signed(data_im) * cos_high;
      im_cos_low  <= $signed(data_im) * cos_low;
      re_sin_high <= $signed(data_re) * sin_high;
      re_sin_low  <= $signed(data_re) * sin_low;
    end
  end

  // ---------------------------------------------------------------------------
  // Carry-save reduction
  // ---------------------------------------------------------------------------
  function automatic logic [2*WIDTH-1:0] carry_save(
    input logic [WIDTH-1:0] x,
    input logic [WIDTH-1:0] y,
    input logic [WIDTH-1:0] z
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [WIDTH-1:0] extend(input logic signed [23:0] value);
    return WIDTH'(value);
  endfunction

  logic [WIDTH-1:0] re_term [4];
  logic [WIDTH-1:0] im_term [4];

  assign re_term[0] = extend(re_cos_high) << 8;
  assign re_term[1] = extend(re_cos_low);
  assign re_term[2] = extend(im_sin_high) << 8;
  assign re_term[3] = extend(im_sin_low);

  // subtracted terms are inverted here, and their two +1 are in ROUND_SUB
  assign im_term[0] = extend(im_cos_high) << 8;
  assign im_term[1] = extend(im_cos_low);
  assign im_term[2] = ~(extend(re_sin_high) << 8);
  assign im_term[3] = ~extend(re_sin_low);

  logic [2*WIDTH-1:0] re_level1;
  logic [2*WIDTH-1:0] re_level2;
  logic [2*WIDTH-1:0] im_level1;
  logic [2*WIDTH-1:0] im_level2;

  // The two low carry bits of the last level are always zero, so they are
  // not stored and lint may see them unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2*WIDTH-1:0] re_level3;
  logic [2*WIDTH-1:0] im_level3;
  /* verilator lint_on UNUSEDSIGNAL */

  assign re_level1 = carry_save(re_term[0], re_term[1], re_term[2]);
  assign re_level2 = carry_save(re_level1[WIDTH-1:0], re_level1[2*WIDTH-1:WIDTH], re_term[3]);
  assign re_level3 = carry_save(re_level2[WIDTH-1:0], re_level2[2*WIDTH-1:WIDTH], ROUND_ADD);

  assign im_level1 = carry_save(im_term[0], im_term[1], im_term[2]);
  assign im_level2 = carry_save(im_level1[WIDTH-1:0], im_level1[2*WIDTH-1:WIDTH], im_term[3]);
  assign im_level3 = carry_save(im_level2[WIDTH-1:0], im_level2[2*WIDTH-1:WIDTH], ROUND_SUB);

  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:2] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:2] im_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      re_sum   <= '0;
      re_carry <= '0;
      im_sum   <= '0;
      im_carry <= '0;
    end else begin
      re_sum   <= re_level3[WIDTH-1:0];
      re_carry <= re_level3[2*WIDTH-1:WIDTH+2];
      im_sum   <= im_level3[WIDTH-1:0];
      im_carry <= im_level3[2*WIDTH-1:WIDTH+2];
    end
  end

  // ---------------------------------------------------------------------------
  // Final add and rounding shift
  // ---------------------------------------------------------------------------
  logic [15:0] re_rounded;
  logic [15:0] im_rounded;

  assign re_rounded = 16'((re_sum + {re_carry, 2'b00}) >> 15);
  assign im_rounded = 16'((im_sum + {im_carry, 2'b00}) >> 15);

  always_ff @(posedge clk) begin
    if (reset) begin
      product_re <= '0;
      product_im <= '0;
    end else begin
      product_re <= re_rounded;
      product_im <= im_rounded;
    end
  end

endmodule
