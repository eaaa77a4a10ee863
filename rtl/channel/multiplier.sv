// =============================================================================
// multiplier.sv : pipelined 17 x 17 signed Booth multiplier
// =============================================================================
module multiplier (
  input  logic        clk,
  input  logic        reset,
  input  logic [16:0] multiplicand,
  input  logic [16:0] factor,
  output logic [33:0] product
);

  // Each partial product row carries its sign as an inverted top bit. The
  // constant below removes the 2^17 offset that this adds to each of the
  // nine rows, modulo 2^34.
  localparam logic [33:0] SIGN_BIAS = 34'h1_5556_0000;

  // ---------------------------------------------------------------------------
  // Radix-4 recoding and partial products
  // ---------------------------------------------------------------------------
  logic [18:0] recode;
  logic [17:0] wide;
  logic [2:0]  triplet [0:8];
  logic [8:0]  select_one;
  logic [8:0]  select_two;
  logic [8:0]  negate;
  logic [17:0] partial [0:8];
  logic [33:0] rows [0:9];

  assign recode = {factor[16], factor, 1'b0};
  assign wide   = {multiplicand[16], multiplicand};

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      triplet[i]    = recode[2*i +: 3];
      select_one[i] = triplet[i][1] ^ triplet[i][0];
      select_two[i] = (triplet[i] == 3'b100) | (triplet[i] == 3'b011);
      negate[i]     = triplet[i][2];
      partial[i]    = ({18{select_one[i]}} & wide)
                    | ({18{select_two[i]}} & {wide[16:0], 1'b0});
      partial[i]    = partial[i] ^ {18{negate[i]}};
    end
  end

  // the +1 of a negated row sits in the two free bits under the next row
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rows[i] = {16'd0, ~partial[i][17], partial[i][16:0]} << (2 * i);
    end
    for (int i = 1; i < 9; i++) begin
      rows[i][2*i-2] = negate[i-1];
    end
    rows[9] = SIGN_BIAS | ({33'd0, negate[8]} << 16);
  end

  // ---------------------------------------------------------------------------
  // Carry-save reduction, ten rows to three
  // ---------------------------------------------------------------------------
  function automatic logic [67:0] compress(input logic [33:0] x,
                                           input logic [33:0] y,
                                           input logic [33:0] z);
    logic [33:0] sum;
    logic [33:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  logic [33:0] level_one [0:5];
  logic [33:0] level_two [0:3];
  logic [33:0] level_three [0:1];
  logic [33:0] level_four [0:1];

  always_comb begin
    {level_one[1], level_one[0]}     = compress(rows[0], rows[1], rows[2]);
    {level_one[3], level_one[2]}     = compress(rows[3], rows[4], rows[5]);
    {level_one[5], level_one[4]}     = compress(rows[6], rows[7], rows[8]);
    {level_two[1], level_two[0]}     = compress(level_one[0], level_one[1], level_one[2]);
    {level_two[3], level_two[2]}     = compress(level_one[3], level_one[4], level_one[5]);
    {level_three[1], level_three[0]} = compress(level_two[0], level_two[1], level_two[2]);
    {level_four[1], level_four[0]}   = compress(level_three[0], level_three[1], level_two[3]);
  end

  // ---------------------------------------------------------------------------
  // Stage 1 register
  // ---------------------------------------------------------------------------
  logic [33:0] save_sum;
  logic [33:0] save_carry;
  logic        save_negate;

  always_ff @(posedge clk) begin
    if (reset) begin
      save_sum    <= '0;
      save_carry  <= '0;
      save_negate <= 1'b0;
    end else begin
      save_sum    <= level_four[0];
      save_carry  <= level_four[1];
      save_negate <= negate[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: last row and carry-propagate add
  // ---------------------------------------------------------------------------
  logic [33:0] last_row;
  logic [33:0] final_sum;
  logic [33:0] final_carry;

  assign last_row = SIGN_BIAS | ({33'd0, save_negate} << 16);

  always_comb begin
    {final_carry, final_sum} = compress(save_sum, save_carry, last_row);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      product <= '0;
    end else begin
      product <= final_sum + final_carry;
    end
  end

endmodule
