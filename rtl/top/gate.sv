// =============================================================================
// gate.sv : slot and symbol of each window, symbol gate
// =============================================================================
module gate (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             run,
  input  logic [55:0]      tdd,
  input  logic [3:0]       timing_valid,
  input  logic [3:0]       period_load,
  input  logic [31:0]      period_start,
  output logic [3:0][31:0] period,
  input  logic [3:0]       sym_valid,
  input  logic [3:0][31:0] sym_start,
  output logic [3:0]       gate_valid,
  output logic [3:0]       gate_enable,
  output logic [3:0][1:0]  gate_slot,
  output logic [3:0][3:0]  gate_symbol
);

  localparam logic [31:0] MARK_STEP     = -32'sd548;
  localparam logic [16:0] PERIOD_LENGTH = 17'd61440;
  localparam logic [4:0]  PERIOD_BIAS   = 5'b01111;
  localparam logic [15:0] FIRST_LENGTH  = 16'd1160;
  localparam logic [11:0] SYMBOL_LENGTH = 12'd1096;

  typedef enum logic [3:0] {
    STEP_IDLE,
    STEP_MARK_LOW,
    STEP_MARK_HIGH,
    STEP_LOAD,
    STEP_DIFFERENCE_LOW,
    STEP_DIFFERENCE_HIGH,
    STEP_BIAS,
    STEP_DIVIDE,
    STEP_OFFSET,
    STEP_OFFSET_LOW,
    STEP_OFFSET_HIGH,
    STEP_SYMBOL,
    STEP_NUMBER,
    STEP_REPLY
  } step_state_t;

  // one restoring step of the period division
  function automatic logic [15:0] period_step(input logic [15:0] partial, input logic next_bit);
    logic [16:0] shifted;
    shifted = {partial, next_bit};
    if (shifted >= PERIOD_LENGTH) begin
      period_step = 16'(shifted - PERIOD_LENGTH);
    end else begin
      period_step = shifted[15:0];
    end
  endfunction

  for (genvar c = 0; c < 4; c++) begin : g_channel

    // reset stage of the channel
    logic reset;

    always_ff @(posedge clk) begin
      reset <= core_reset;
    end

    // -------------------------------------------------------------------------
    // Period step and symbol number
    // -------------------------------------------------------------------------

    // The period start is stepped by the whole quotient of (m - PERIOD) over
    // 61440 at once, as a restoring division of the difference biased by
    // 61440 * 2^16. This equals single steps of 61440 for any distance. The
    // division runs two steps a cycle over 18 bits, one more than needed,
    // because its first step can never subtract.
    //
    // Every 32-bit subtraction takes two cycles, low half first, with the
    // borrow kept in a flop. The subtrahend is loaded one state ahead, so no
    // state decode sits in front of the subtractor.

    step_state_t state;
    logic        report_valid;
    logic [31:0] mark;
    logic [31:0] subtrahend;
    logic [15:0] difference_low;
    logic        borrow;
    logic [15:0] remainder;
    logic [17:0] dividend;
    logic [3:0]  count;
    logic        long_offset;
    logic [5:0]  number;
    logic        restart;

    logic [16:0] low_result;
    logic [15:0] high_result;
    logic [31:0] difference;
    logic [15:0] divide_first;
    logic [15:0] divide_second;
    logic [11:0] symbol_shifted;
    logic        symbol_fits;
    logic [15:0] first_offset;

    assign low_result  = {1'b0, mark[15:0]} - {1'b0, subtrahend[15:0]};
    assign high_result = mark[31:16] - subtrahend[31:16] - {15'd0, borrow};
    assign difference  = {high_result, difference_low};

    assign divide_first   = period_step(remainder, dividend[17]);
    assign divide_second  = period_step(divide_first, dividend[16]);
    assign symbol_shifted = {remainder[10:0], dividend[5]};
    assign symbol_fits    = symbol_shifted >= SYMBOL_LENGTH;
    assign first_offset   = remainder - FIRST_LENGTH;

    // a new period restarts a decision that has begun to read the old one
    assign restart = period_load[c] && state != STEP_IDLE && state != STEP_MARK_LOW
                     && state != STEP_MARK_HIGH && state != STEP_REPLY;

    always_ff @(posedge clk) begin
      if (reset) begin
        report_valid <= 1'b0;
      end else begin
        report_valid <= sym_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        state          <= STEP_IDLE;
        period[c]      <= '0;
        mark           <= '0;
        subtrahend     <= '0;
        difference_low <= '0;
        borrow         <= 1'b0;
        remainder      <= '0;
        dividend       <= '0;
        count          <= '0;
        long_offset    <= 1'b0;
        number         <= '0;
      end else begin
        if (period_load[c]) begin
          period[c] <= period_start;
        end

        if (sym_valid[c] && state == STEP_IDLE) begin
          mark <= sym_start[c];
        end

        difference_low <= low_result[15:0];
        borrow         <= low_result[16];

        if (restart) begin
          state <= STEP_LOAD;
        end else begin
          case (state)
            STEP_IDLE: begin
              subtrahend <= MARK_STEP;
              if (report_valid) begin
                state <= timing_valid[c] ? STEP_MARK_LOW : STEP_REPLY;
              end
            end

            STEP_MARK_LOW: begin
              state <= STEP_MARK_HIGH;
            end

            STEP_MARK_HIGH: begin
              mark  <= difference;
              state <= STEP_LOAD;
            end

            STEP_LOAD: begin
              subtrahend <= period[c];
              state      <= STEP_DIFFERENCE_LOW;
            end

            STEP_DIFFERENCE_LOW: begin
              state <= STEP_DIFFERENCE_HIGH;
            end

            STEP_DIFFERENCE_HIGH: begin
              remainder <= {1'b0, difference[31], difference[31:18]};
              dividend  <= difference[17:0];
              state     <= STEP_BIAS;
            end

            STEP_BIAS: begin
              remainder[14:10] <= remainder[14:10] + PERIOD_BIAS;
              count            <= 4'd8;
              state            <= STEP_DIVIDE;
            end

            STEP_DIVIDE: begin
              remainder <= divide_second;
              dividend  <= {dividend[15:0], 2'b00};
              count     <= count - 4'd1;
              if (count == 4'd0) begin
                state <= STEP_OFFSET;
              end
            end

            STEP_OFFSET: begin
              subtrahend    <= {16'h0000, remainder};
              long_offset   <= remainder >= FIRST_LENGTH;
              remainder     <= {6'd0, first_offset[15:6]};
              dividend[5:0] <= first_offset[5:0];
              count         <= 4'd5;
              state         <= STEP_OFFSET_LOW;
            end

            STEP_OFFSET_LOW: begin
              state <= STEP_OFFSET_HIGH;
            end

            STEP_OFFSET_HIGH: begin
              period[c] <= difference;
              state     <= STEP_SYMBOL;
            end

            STEP_SYMBOL: begin
              remainder[10:0] <= symbol_fits ? 11'(symbol_shifted - SYMBOL_LENGTH)
                                             : symbol_shifted[10:0];
              dividend[5:0]   <= {dividend[4:0], symbol_fits};
              count           <= count - 4'd1;
              if (count == 4'd0) begin
                state <= STEP_NUMBER;
              end
            end

            STEP_NUMBER: begin
              number <= long_offset ? dividend[5:0] + 6'd1 : 6'd0;
              state  <= STEP_REPLY;
            end

            default: begin
              state <= STEP_IDLE;
            end
          endcase
        end
      end
    end

    // -------------------------------------------------------------------------
    // Decision, launch flop and repeater
    // -------------------------------------------------------------------------

    logic [1:0] slot_value;
    logic [3:0] symbol_value;
    logic       enable_value;
    logic       reply_valid;
    logic       reply_enable;
    logic [1:0] reply_slot;
    logic [3:0] reply_symbol;

    always_comb begin
      if (number >= 6'd42) begin
        slot_value   = 2'd3;
        symbol_value = 4'(number - 6'd42);
      end else if (number >= 6'd28) begin
        slot_value   = 2'd2;
        symbol_value = 4'(number - 6'd28);
      end else if (number >= 6'd14) begin
        slot_value   = 2'd1;
        symbol_value = 4'(number - 6'd14);
      end else begin
        slot_value   = 2'd0;
        symbol_value = number[3:0];
      end
      // number never passes 55; the guard keeps the index inside the pattern
      enable_value = run && (number < 6'd56) && tdd[number];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        reply_valid  <= 1'b0;
        reply_enable <= 1'b0;
        reply_slot   <= '0;
        reply_symbol <= '0;
      end else begin
        reply_valid <= state == STEP_REPLY;
        if (state == STEP_REPLY) begin
          if (timing_valid[c]) begin
            reply_enable <= enable_value;
            reply_slot   <= slot_value;
            reply_symbol <= symbol_value;
          end else begin
            reply_enable <= 1'b0;
            reply_slot   <= 2'd0;
            reply_symbol <= 4'd0;
          end
        end
      end
    end

    // one repeater stage, placed at the partition's edge
    always_ff @(posedge clk) begin
      if (reset) begin
        gate_valid[c]  <= 1'b0;
        gate_enable[c] <= 1'b0;
        gate_slot[c]   <= '0;
        gate_symbol[c] <= '0;
      end else begin
        gate_valid[c]  <= reply_valid;
        gate_enable[c] <= reply_enable;
        gate_slot[c]   <= reply_slot;
        gate_symbol[c] <= reply_symbol;
      end
    end

  end

endmodule
