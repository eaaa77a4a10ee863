// =============================================================================
// leading_one.sv : position of the most significant set bit
// =============================================================================
module leading_one #(
  parameter int WIDTH = 20,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       value,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  // Each index bit is the OR of the one-hot leading-one vector over the
  // positions that have that bit set, which keeps the depth logarithmic.
  logic [WIDTH-1:0] higher_set;
  logic [WIDTH-1:0] leading;

  always_comb begin
    higher_set[WIDTH-1] = 1'b0;
    for (int i = WIDTH - 2; i >= 0; i--) begin
      higher_set[i] = higher_set[i+1] | value[i+1];
    end
  end

  assign leading = value & ~higher_set;
  assign found   = |value;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (leading[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
  end

endmodule
