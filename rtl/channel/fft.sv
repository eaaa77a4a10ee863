// =============================================================================
// fft.sv : in-place block-floating-point transform of one ring half
// =============================================================================
module fft (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  // The sequencer steers bank_a and bank_b to the right half, so the
  // half number itself is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        half,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] in_max,
  output logic        busy,
  output logic        done,
  output logic [4:0]  exponent,
  output logic        bank_a_ce,
  output logic        bank_a_we,
  output logic [7:0]  bank_a_addr,
  output logic [63:0] bank_a_wd,
  input  logic [63:0] bank_a_rd,
  output logic        bank_b_ce,
  output logic        bank_b_we,
  output logic [7:0]  bank_b_addr,
  output logic [63:0] bank_b_wd,
  input  logic [63:0] bank_b_rd,
  output logic        twiddle_ce,
  output logic [7:0]  twiddle_addr,
  input  logic [31:0] twiddle_rd
);

  localparam logic [1:0] STATE_IDLE  = 2'd0;
  localparam logic [1:0] STATE_RUN   = 2'd1;
  localparam logic [1:0] STATE_DRAIN = 2'd2;

  localparam logic [3:0] LAST_STAGE = 4'd9;

  // The drain covers the last write-back of a stage and the last update of
  // its range flags, both 8 cycles after the last slot is issued.
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  // Slot stages: issue, read data, operands, butterfly (4), write-back
  localparam int SLOTS = 8;

  // ---------------------------------------------------------------------------
  // Range checks
  // ---------------------------------------------------------------------------
  function automatic logic above_quarter(input logic [15:0] value);
    if (value[15]) begin
      return !(value[14] && value[13]);
    end
    return value[14] || (value[13] && (value[12:0] != '0));
  endfunction

  function automatic logic above_half(input logic [15:0] value);
    if (value[15]) begin
      return !value[14];
    end
    return value[14] && (value[13:0] != '0);
  endfunction

  function automatic logic [1:0] scale_shift(input logic quarter, input logic half_scale);
    if (half_scale) begin
      return 2'd2;
    end
    if (quarter) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [15:0] scale(input logic [15:0] value, input logic [1:0] shift);
    return 16'($signed(value) >>> shift);
  endfunction

  // ---------------------------------------------------------------------------
  // Word addressing
  // ---------------------------------------------------------------------------
  // Pair index j of a stage with span bit b = 8 - stage maps to the word
  // pair {j with a 0 inserted at b, the same with a 1}. The word whose parity
  // is 0 is in bank_a. In the last stage the span bit is empty, so both banks
  // use row j and each word holds a whole butterfly.
  function automatic logic [15:0] bank_rows(input logic [7:0] pair_index, input logic [3:0] stage_index);
    logic [8:0] span_bit;
    logic [8:0] low_mask;
    logic [8:0] wide_pair;
    logic [7:0] top_row;
    logic [7:0] bottom_row;
    span_bit   = 9'd256 >> stage_index;
    low_mask   = span_bit - 9'd1;
    wide_pair  = {1'b0, pair_index};
    top_row    = 8'((wide_pair & low_mask) | ((wide_pair & ~low_mask) << 1));
    bottom_row = top_row | span_bit[7:0];
    if (^pair_index) begin
      return {top_row, bottom_row};
    end
    return {bottom_row, top_row};
  endfunction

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
  // Stage sequencing
  // ---------------------------------------------------------------------------
  logic [1:0] state;
  logic [3:0] stage;
  logic [7:0] pair;
  logic       phase;
  logic [3:0] drain_count;
  logic [1:0] shift_amount;
  logic       seen_above_quarter;
  logic       seen_above_half;
  logic       final_stage;
  logic       stage_end;
  logic [1:0] next_shift;

  assign final_stage = (stage == LAST_STAGE);
  assign stage_end   = (state == STATE_DRAIN) && (drain_count == DRAIN_CYCLES - 4'd1);
  assign next_shift  = scale_shift(seen_above_quarter, seen_above_half);

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= STATE_IDLE;
      stage        <= '0;
      pair         <= '0;
      phase        <= 1'b0;
      drain_count  <= '0;
      shift_amount <= '0;
      exponent     <= '0;
      busy         <= 1'b0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      unique case (state)
        STATE_IDLE: begin
          if (start) begin
            state        <= STATE_RUN;
            stage        <= '0;
            pair         <= '0;
            phase        <= 1'b0;
            shift_amount <= scale_shift(in_max > 16'd8192, in_max > 16'd16384);
            exponent     <= 5'(scale_shift(in_max > 16'd8192, in_max > 16'd16384));
            busy         <= 1'b1;
          end
        end
        STATE_RUN: begin
          phase <= !phase;
          if (phase) begin
            pair <= pair + 8'd1;
            if (pair == 8'hFF) begin
              state       <= STATE_DRAIN;
              drain_count <= '0;
            end
          end
        end
        STATE_DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (stage_end) begin
            if (final_stage) begin
              state <= STATE_IDLE;
              busy  <= 1'b0;
              done  <= 1'b1;
            end else begin
              state        <= STATE_RUN;
              stage        <= stage + 4'd1;
              shift_amount <= next_shift;
              exponent     <= exponent + 5'(next_shift);
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_lane;
  logic [7:0]       slot_pair [SLOTS];
  logic [SLOTS-1:2] slot_swap;
  logic [3:2]       slot_rotate;
  logic [8:0]       twiddle_index;
  logic             read_issue;
  logic             write_issue;

  assign read_issue  = (state == STATE_RUN) && !phase;
  assign write_issue = slot_valid[SLOTS-1] && slot_lane[SLOTS-1];

  // twiddle index k = ((2j + lane) << stage) mod 512
  assign twiddle_index = {slot_pair[1], slot_lane[1]} << stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= {slot_valid[SLOTS-2:0], state == STATE_RUN};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      slot_lane   <= '0;
      slot_swap   <= '0;
      slot_rotate <= '0;
      for (int i = 0; i < SLOTS; i++) begin
        slot_pair[i] <= '0;
      end
    end else begin
      slot_lane    <= {slot_lane[SLOTS-2:0], phase};
      slot_pair[0] <= pair;
      for (int i = 1; i < SLOTS; i++) begin
        slot_pair[i] <= slot_pair[i-1];
      end
      slot_swap   <= {slot_swap[SLOTS-2:2], ^slot_pair[1]};
      slot_rotate <= {slot_rotate[2], twiddle_index[8]};
    end
  end

  // ---------------------------------------------------------------------------
  // Twiddle read
  // ---------------------------------------------------------------------------
  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      twiddle_addr <= '0;
    end else begin
      twiddle_addr <= twiddle_index[7:0];
    end
  end

  assign twiddle_ce = slot_valid[2];

  // ---------------------------------------------------------------------------
  // Read data and operand selection
  // ---------------------------------------------------------------------------
  logic [63:0] read_a;
  logic [63:0] read_b;

  // read data exists only in the cycle after a read, so capture it then
  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      read_a <= '0;
      read_b <= '0;
    end else if (slot_valid[1] && !slot_lane[1]) begin
      read_a <= bank_a_rd;
      read_b <= bank_b_rd;
    end
  end

  logic [63:0] top_word;
  logic [63:0] bottom_word;
  logic [31:0] top_sample;
  logic [31:0] bottom_sample;

  // In the last stage lane 1 of the slot picks the bank, not the sample.
  always_comb begin
    if (final_stage) begin
      top_word      = slot_lane[2] ? read_b : read_a;
      bottom_word   = top_word;
      top_sample    = top_word[31:0];
      bottom_sample = top_word[63:32];
    end else begin
      top_word      = slot_swap[2] ? read_b : read_a;
      bottom_word   = slot_swap[2] ? read_a : read_b;
      top_sample    = slot_lane[2] ? top_word[63:32] : top_word[31:0];
      bottom_sample = slot_lane[2] ? bottom_word[63:32] : bottom_word[31:0];
    end
  end

  logic [31:0] operand_top;
  logic [31:0] operand_bottom;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      operand_top    <= '0;
      operand_bottom <= '0;
    end else begin
      operand_top    <= {scale(top_sample[31:16], shift_amount), scale(top_sample[15:0], shift_amount)};
      operand_bottom <= {scale(bottom_sample[31:16], shift_amount), scale(bottom_sample[15:0], shift_amount)};
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly
  // ---------------------------------------------------------------------------
  logic [31:0] result_sum;
  logic [31:0] result_product;

  butterfly u_butterfly (
    .clk           (datapath_clk),
    .reset         (reset),
    .top           (operand_top),
    .bottom        (operand_bottom),
    .rotate        (slot_rotate[3]),
    .twiddle       (twiddle_rd),
    .twiddle_valid (slot_valid[3]),
    .sum           (result_sum),
    .product       (result_product)
  );

  // ---------------------------------------------------------------------------
  // Output range of the stage
  // ---------------------------------------------------------------------------
  logic result_above_quarter;
  logic result_above_half;

  assign result_above_quarter = above_quarter(result_sum[31:16]) || above_quarter(result_sum[15:0])
                             || above_quarter(result_product[31:16]) || above_quarter(result_product[15:0]);
  assign result_above_half    = above_half(result_sum[31:16]) || above_half(result_sum[15:0])
                             || above_half(result_product[31:16]) || above_half(result_product[15:0]);

  always_ff @(posedge clk) begin
    if (reset) begin
      seen_above_quarter <= 1'b0;
      seen_above_half    <= 1'b0;
    end else if (stage_end) begin
      seen_above_quarter <= 1'b0;
      seen_above_half    <= 1'b0;
    end else if (slot_valid[SLOTS-1]) begin
      seen_above_quarter <= seen_above_quarter || result_above_quarter;
      seen_above_half    <= seen_above_half || result_above_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Write-back
  // ---------------------------------------------------------------------------
  logic [31:0] held_sum;
  logic [31:0] held_product;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      held_sum     <= '0;
      held_product <= '0;
    end else if (slot_valid[SLOTS-1] && !slot_lane[SLOTS-1]) begin
      held_sum     <= result_sum;
      held_product <= result_product;
    end
  end

  logic [63:0] sum_word;
  logic [63:0] product_word;
  logic [63:0] write_word_a;
  logic [63:0] write_word_b;

  assign sum_word     = {result_sum, held_sum};
  assign product_word = {result_product, held_product};

  // In the last stage each word holds one butterfly, sum in lane 0.
  always_comb begin
    if (final_stage) begin
      write_word_a = {held_product, held_sum};
      write_word_b = {result_product, result_sum};
    end else if (slot_swap[SLOTS-1]) begin
      write_word_a = product_word;
      write_word_b = sum_word;
    end else begin
      write_word_a = sum_word;
      write_word_b = product_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank ports
  // ---------------------------------------------------------------------------
  logic [15:0] read_rows;
  logic [15:0] write_rows;

  assign read_rows  = bank_rows(pair, stage);
  assign write_rows = bank_rows(slot_pair[SLOTS-1], stage);

  // Reads fall on even cycles of a pair and writes on odd ones, so the two
  // never meet on a bank.
  logic bank_enable;
  logic bank_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 1'b0;
      bank_write  <= 1'b0;
    end else begin
      bank_enable <= read_issue || write_issue;
      bank_write  <= write_issue;
    end
  end

  assign bank_a_ce = bank_enable;
  assign bank_a_we = bank_write;
  assign bank_b_ce = bank_enable;
  assign bank_b_we = bank_write;

  always_ff @(posedge datapath_clk) begin
    if (reset) begin
      bank_a_addr <= '0;
      bank_b_addr <= '0;
      bank_a_wd   <= '0;
      bank_b_wd   <= '0;
    end else begin
      if (read_issue) begin
        bank_a_addr <= read_rows[7:0];
        bank_b_addr <= read_rows[15:8];
      end else if (write_issue) begin
        bank_a_addr <= write_rows[7:0];
        bank_b_addr <= write_rows[15:8];
      end
      if (write_issue) begin
        bank_a_wd <= write_word_a;
        bank_b_wd <= write_word_b;
      end
    end
  end

endmodule
