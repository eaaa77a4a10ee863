// =============================================================================
// rbpower.sv : resource block power from the transform output
// =============================================================================
module rbpower (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  // The sequencer steers bank_a and bank_b to the right half, so the
  // half number itself is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]  exponent,
  output logic        busy,
  output logic        done,
  output logic        bank_a_ce,
  output logic [7:0]  bank_a_addr,
  input  logic [63:0] bank_a_rd,
  output logic        bank_b_ce,
  output logic [7:0]  bank_b_addr,
  input  logic [63:0] bank_b_rd,
  output logic        rb_valid,
  output logic [6:0]  rb_index,
  output logic [15:0] rb_mantissa,
  output logic [5:0]  rb_exponent
);

  localparam logic [8:0] FIRST_PAIR      = 9'd314;
  localparam logic [2:0] PAIRS_PER_BLOCK = 3'd6;
  localparam logic [6:0] LAST_BLOCK      = 7'd65;

  // Slots: issue, read data, byte products, bin powers, pair power, sum,
  // leading one, normalize
  localparam int SLOTS = 8;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------
  logic datapath_clk;

  // reset keeps the gate open so that the datapath registers clear
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (busy | reset),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // ---------------------------------------------------------------------------
  // Bin sequencing
  // ---------------------------------------------------------------------------
  // Bins f = 2p and f + 1 sit at points n and n + 512, which share a row
  // in the two banks and the same lane, so both banks read one row.
  logic       running;
  logic [8:0] bin_pair;
  logic [2:0] pair_count;
  logic [6:0] block;
  logic [4:0] block_exponent;
  logic [6:0] output_count;
  logic [7:0] bin_row;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bin_row[i] = bin_pair[7-i];
    end
  end

  logic [SLOTS-1:0] slot_valid;
  logic [5:0]       slot_first;
  logic [SLOTS-1:0] slot_last;
  logic [1:0]       slot_lane;
  logic             emit;

  assign emit = slot_valid[SLOTS-1] && slot_last[SLOTS-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      running        <= 1'b0;
      bin_pair       <= FIRST_PAIR;
      pair_count     <= '0;
      block          <= '0;
      block_exponent <= '0;
      output_count   <= '0;
      busy           <= 1'b0;
      done           <= 1'b0;
      slot_valid     <= '0;
      slot_first     <= '0;
      slot_last      <= '0;
      slot_lane      <= '0;
      rb_valid       <= 1'b0;
      rb_index       <= '0;
    end else begin
      done     <= 1'b0;
      rb_valid <= emit;

      if (start && !busy) begin
        running        <= 1'b1;
        bin_pair       <= FIRST_PAIR;
        pair_count     <= '0;
        block          <= '0;
        block_exponent <= exponent;
        output_count   <= '0;
        busy           <= 1'b1;
      end else if (running) begin
        bin_pair <= bin_pair + 9'd1;
        if (pair_count == PAIRS_PER_BLOCK - 3'd1) begin
          pair_count <= '0;
          block      <= block + 7'd1;
          if (block == LAST_BLOCK) begin
            running <= 1'b0;
          end
        end else begin
          pair_count <= pair_count + 3'd1;
        end
      end

      slot_valid <= {slot_valid[SLOTS-2:0], running};
      slot_first <= {slot_first[4:0], pair_count == '0};
      slot_last  <= {slot_last[SLOTS-2:0], pair_count == PAIRS_PER_BLOCK - 3'd1};
      slot_lane  <= {slot_lane[0], bin_pair[8]};

      if (emit) begin
        rb_index     <= output_count;
        output_count <= output_count + 7'd1;
        if (output_count == LAST_BLOCK) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  logic [7:0] read_row;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      read_row <= '0;
    end else begin
      read_row <= bin_row;
    end
  end

  assign bank_a_ce   = slot_valid[0];
  assign bank_b_ce   = slot_valid[0];
  assign bank_a_addr = read_row;
  assign bank_b_addr = read_row;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [31:0] bin_a;
  logic [31:0] bin_b;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      bin_a <= '0;
      bin_b <= '0;
    end else if (slot_valid[1]) begin
      bin_a <= slot_lane[1] ? bank_a_rd[63:32] : bank_a_rd[31:0];
      bin_b <= slot_lane[1] ? bank_b_rd[63:32] : bank_b_rd[31:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Bin powers
  // ---------------------------------------------------------------------------
  // A component x = 256 h + l (h signed, l unsigned) squares as
  // 65536 h^2 + 512 h l + l^2. The byte products of re and im are summed in
  // the first stage and shifted into place in the second.
  function automatic logic [15:0] high_sum(input logic [7:0] re_high, input logic [7:0] im_high);
    return 16'($signed(re_high) * $signed(re_high)) + 16'($signed(im_high) * $signed(im_high));
  endfunction

  function automatic logic [16:0] cross_sum(input logic [31:0] sample);
    return 17'($signed(sample[31:24]) * $signed({1'b0, sample[23:16]}))
         + 17'($signed(sample[15:8]) * $signed({1'b0, sample[7:0]}));
  endfunction

  function automatic logic [16:0] low_sum(input logic [7:0] re_low, input logic [7:0] im_low);
    return 17'(re_low * re_low) + 17'(im_low * im_low);
  endfunction

  logic [15:0] high_a;
  logic [16:0] cross_a;
  logic [16:0] low_a;
  logic [15:0] high_b;
  logic [16:0] cross_b;
  logic [16:0] low_b;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      high_a  <= '0;
      cross_a <= '0;
      low_a   <= '0;
      high_b  <= '0;
      cross_b <= '0;
      low_b   <= '0;
    end else begin
      high_a  <= high_sum(bin_a[31:24], bin_a[15:8]);
      cross_a <= cross_sum(bin_a);
      low_a   <= low_sum(bin_a[23:16], bin_a[7:0]);
      high_b  <= high_sum(bin_b[31:24], bin_b[15:8]);
      cross_b <= cross_sum(bin_b);
      low_b   <= low_sum(bin_b[23:16], bin_b[7:0]);
    end
  end

  logic [31:0] power_a;
  logic [31:0] power_b;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      power_a <= '0;
      power_b <= '0;
    end else begin
      power_a <= {high_a, 16'd0} + (32'($signed(cross_a)) << 9) + 32'(low_a);
      power_b <= {high_b, 16'd0} + (32'($signed(cross_b)) << 9) + 32'(low_b);
    end
  end

  // ---------------------------------------------------------------------------
  // Block sum
  // ---------------------------------------------------------------------------
  // 12 powers of at most 2^31 need 35 of the 36 bits
  logic [32:0] pair_power;
  logic [34:0] total;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      pair_power <= '0;
      total      <= '0;
    end else begin
      pair_power <= 33'(power_a) + 33'(power_b);
      if (slot_valid[5]) begin
        total <= (slot_first[5] ? 35'd0 : total) + 35'(pair_power);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------
  logic       upper_found;
  logic [4:0] upper_index;

  leading_one #(
    .WIDTH (19)
  ) u_leading_one (
    .value (total[34:16]),
    .found (upper_found),
    .index (upper_index)
  );

  logic [34:0] block_total;
  logic [4:0]  block_shift;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      block_total <= '0;
      block_shift <= '0;
    end else begin
      block_total <= total;
      block_shift <= upper_found ? upper_index + 5'd1 : 5'd0;
    end
  end

  logic [15:0] mantissa;

  assign mantissa = 16'(block_total >> block_shift);

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      rb_mantissa <= '0;
      rb_exponent <= '0;
    end else if (emit) begin
      rb_mantissa <= mantissa;
      rb_exponent <= 6'(block_shift) + {block_exponent, 1'b0};
    end
  end

endmodule
