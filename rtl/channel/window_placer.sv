// =============================================================================
// window_placer.sv : first two windows from a period start count
// =============================================================================
module window_placer (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [31:0] period_count,
  input  logic [31:0] last_count,
  input  logic        count_seen,
  input  logic [6:0]  half_taper,
  output logic        busy,
  output logic        place_valid,
  output logic        place_second,
  output logic [31:0] place_start,
  output logic [5:0]  place_symbol
);

  localparam logic [31:0] PERIOD = 32'd61440;

  typedef enum logic [2:0] {
    IDLE,
    BIAS,
    FOLD,
    REDUCE,
    BASE,
    SEARCH,
    FIRST,
    SECOND
  } state_t;

  state_t      state;
  logic [31:0] anchor;
  logic [31:0] period;
  logic [6:0]  half;
  logic [6:0]  digit_sum;
  logic [11:0] low;
  logic [15:0] residue;
  logic [15:0] offset;
  logic [5:0]  symbol;

  // ---------------------------------------------------------------------------
  // Residue of (N + 16 - S) modulo 61440, floored for negative differences
  // ---------------------------------------------------------------------------
  // N is the count of the next sample, one past the last one delivered.
  // 61440 = 15 * 4096. The difference is biased by 2^31 so that it is
  // unsigned, the part above bit 11 is reduced modulo 15 by adding its
  // nibbles, and the bias (2^31 mod 61440 = 32768) is taken off again.
  logic [4:0]  nibble_total;
  logic [3:0]  residue_fifteen;
  logic [15:0] unbiased;

  assign nibble_total    = {2'b00, digit_sum[6:4]} + {1'b0, digit_sum[3:0]};
  assign residue_fifteen = (nibble_total >= 5'd15) ? 4'(nibble_total - 5'd15) : nibble_total[3:0];
  assign unbiased        = {residue_fifteen, low};

  assign busy = (state != IDLE);

  // the first window in FIRST, the second in SECOND
  assign place_valid  = (state == FIRST) | (state == SECOND);
  assign place_second = (state == SECOND);
  assign place_start  = period + {16'd0, offset};
  assign place_symbol = symbol;

  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= IDLE;
      anchor    <= '0;
      period    <= '0;
      half      <= '0;
      digit_sum <= '0;
      low       <= '0;
      residue   <= '0;
      offset    <= '0;
      symbol    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            anchor <= count_seen ? (last_count + 32'd17) : 32'd16;
            period <= period_count;
            half   <= half_taper;
            state  <= BIAS;
          end
        end

        // the period register holds the biased difference until BASE
        BIAS: begin
          period <= (anchor - period) ^ 32'h8000_0000;
          state  <= FOLD;
        end

        FOLD: begin
          digit_sum <= {3'b000, period[15:12]} + {3'b000, period[19:16]}
                     + {3'b000, period[23:20]} + {3'b000, period[27:24]}
                     + {3'b000, period[31:28]};
          low       <= period[11:0];
          state     <= REDUCE;
        end

        REDUCE: begin
          residue <= (unbiased >= 16'd32768) ? (unbiased - 16'd32768) : (unbiased + 16'd28672);
          state   <= BASE;
        end

        BASE: begin
          period <= anchor - {16'd0, residue};
          symbol <= '0;
          offset <= 16'd100 - {9'd0, half};
          state  <= SEARCH;
        end

        // first symbol whose window starts at or after N + 16
        SEARCH: begin
          if (offset >= residue) begin
            state <= FIRST;
          end else if (symbol == 6'd55) begin
            period <= period + PERIOD;
            symbol <= '0;
            offset <= 16'd100 - {9'd0, half};
            state  <= FIRST;
          end else begin
            symbol <= symbol + 6'd1;
            offset <= (symbol == 6'd0) ? (16'd1196 - {9'd0, half}) : (offset + 16'd1096);
          end
        end

        FIRST: begin
          offset <= offset + ((symbol == 6'd55) ? 16'd1160 : 16'd1096);
          symbol <= (symbol == 6'd55) ? 6'd0 : symbol + 6'd1;
          state  <= SECOND;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
