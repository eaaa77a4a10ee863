// =============================================================================
// tracker.sv : prefix correlator lanes, peak search and timing loop
// =============================================================================
module tracker #(
  parameter int HYPOTHESES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        flush,
  input  logic [4:0]  quality,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  loss_count,

  input  logic        lane_clear,
  input  logic [6:0]  lane_half_taper,
  input  logic        product_valid,
  input  logic [6:0]  product_index,
  input  logic [24:0] product_real,
  input  logic [24:0] product_imag,
  input  logic [24:0] product_energy,

  input  logic        event_valid,
  output logic        event_taken,
  input  logic        event_measured,
  input  logic        event_gate,
  input  logic        event_succeed,
  input  logic        event_chain,
  input  logic [31:0] event_start,
  input  logic [31:0] event_nominal,
  input  logic [5:0]  event_symbol,

  output logic        plan_valid,
  output logic        plan_chain,
  output logic [31:0] plan_start,
  output logic [31:0] plan_nominal,
  output logic [5:0]  plan_symbol,

  output logic        locked,
  output logic [7:0]  last_error
);

  localparam int HALF_LANES = HYPOTHESES / 2;
  localparam int LANE_BITS  = $clog2(HYPOTHESES);

  // ---------------------------------------------------------------------------
  // Product input register and lane spans
  // ---------------------------------------------------------------------------
  logic [5:0]            lane_base;
  logic [8:0]            offset;
  logic                  stage_clear;
  logic [HYPOTHESES-1:0] lane_active;
  logic [24:0]           stage_real;
  logic [24:0]           stage_imag;
  logic [24:0]           stage_energy;

  assign offset = {2'b00, product_index} - {3'b000, lane_base};

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_base    <= '0;
      stage_clear  <= 1'b0;
      lane_active  <= '0;
      stage_real   <= '0;
      stage_imag   <= '0;
      stage_energy <= '0;
    end else begin
      if (lane_clear) begin
        lane_base <= 6'(lane_half_taper - 7'd36 - 7'(HALF_LANES));
      end
      stage_clear  <= lane_clear;

      // lane j covers offsets j to j + 71 from the first lane's start
      for (int j = 0; j < HYPOTHESES; j++) begin
        lane_active[j] <= product_valid
                        & ($signed(offset) >= $signed(9'(j)))
                        & ($signed(offset) <  $signed(9'(j + 72)));
      end

      stage_real   <= product_real;
      stage_imag   <= product_imag;
      stage_energy <= product_energy;
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [31:0] lane_real   [HYPOTHESES];
  logic [31:0] lane_imag   [HYPOTHESES];
  logic [31:0] lane_energy [HYPOTHESES];

  for (genvar j = 0; j < HYPOTHESES; j++) begin : g_lane
    correlator_lane u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .clear          (stage_clear),
      .active         (lane_active[j]),
      .product_real   (stage_real),
      .product_imag   (stage_imag),
      .product_energy (stage_energy),
      .sum_real       (lane_real[j]),
      .sum_imag       (lane_imag[j]),
      .sum_energy     (lane_energy[j])
    );
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  // The lanes are read one at a time through a shared datapath, six cycles
  // per lane, because a window leaves thousands of cycles for the search.
  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    WEIGH,
    JUDGE,
    UPDATE
  } state_t;

  typedef enum logic [2:0] {
    LOAD,
    ABSOLUTE,
    ORDER,
    MAGNITUDE,
    METRIC,
    COMPARE
  } step_t;

  state_t               state;
  step_t                step;
  logic [LANE_BITS-1:0] lane;
  logic [2:0]           weigh_count;

  logic        held_measured;
  logic        held_gate;
  logic        held_succeed;
  logic        held_chain;
  logic [31:0] held_start;
  logic [31:0] held_nominal;
  logic [5:0]  held_symbol;

  assign event_taken = (state == IDLE) & event_valid & ~flush;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state         <= IDLE;
      step          <= LOAD;
      lane          <= '0;
      weigh_count   <= '0;
      held_measured <= 1'b0;
      held_gate     <= 1'b0;
      held_succeed  <= 1'b0;
      held_chain    <= 1'b0;
      held_start    <= '0;
      held_nominal  <= '0;
      held_symbol   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (event_taken) begin
            held_measured <= event_measured;
            held_gate     <= event_gate;
            held_succeed  <= event_succeed;
            held_chain    <= event_chain;
            held_start    <= event_start;
            held_nominal  <= event_nominal;
            held_symbol   <= event_symbol;
            step          <= LOAD;
            lane          <= '0;
            state         <= event_measured ? SCAN : JUDGE;
          end
        end
        SCAN: begin
          if (step == COMPARE) begin
            step <= LOAD;
            lane <= lane + 1'b1;
            if (lane == LANE_BITS'(HYPOTHESES - 1)) begin
              weigh_count <= '0;
              state       <= WEIGH;
            end
          end else begin
            step <= step_t'(step + 3'd1);
          end
        end
        WEIGH: begin
          weigh_count <= weigh_count + 3'd1;
          if (weigh_count == 3'd4) begin
            state <= JUDGE;
          end
        end
        JUDGE: begin
          state <= UPDATE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Peak search
  // ---------------------------------------------------------------------------
  logic [32:0]          work_first;
  logic [33:0]          work_second;
  logic [31:0]          work_energy;
  logic [31:0]          part_first;
  logic [31:0]          part_second;

  logic [33:0]          best_metric;
  logic [32:0]          best_magnitude;
  logic [31:0]          best_energy;
  logic [LANE_BITS-1:0] best_lane;

  // min/4 + min/8 of both candidates, formed beside the compare
  assign part_first  = {2'b00, work_first[31:2]} + {3'b000, work_first[31:3]};
  assign part_second = {2'b00, work_second[31:2]} + {3'b000, work_second[31:3]};

  always_ff @(posedge clk) begin
    if (reset) begin
      work_first     <= '0;
      work_second    <= '0;
      work_energy    <= '0;
      best_metric    <= '0;
      best_magnitude <= '0;
      best_energy    <= '0;
      best_lane      <= '0;
    end else if (state == SCAN) begin
      case (step)
        LOAD: begin
          work_first  <= {1'b0, lane_real[lane]};
          work_second <= {2'b00, lane_imag[lane]};
          work_energy <= lane_energy[lane];
        end
        ABSOLUTE: begin
          work_first  <= {1'b0, work_first[31] ? (32'd0 - work_first[31:0]) : work_first[31:0]};
          work_second <= {2'b00, work_second[31] ? (32'd0 - work_second[31:0]) : work_second[31:0]};
        end
        ORDER: begin
          if (work_first[31:0] >= work_second[31:0]) begin
            work_second <= {2'b00, part_second};
          end else begin
            work_first  <= {1'b0, work_second[31:0]};
            work_second <= {2'b00, part_first};
          end
        end
        MAGNITUDE: begin
          work_first <= work_first + work_second[32:0];
        end
        METRIC: begin
          work_second <= {1'b0, work_first} - {3'b000, work_energy[31:1]};
        end
        default: begin
          // first lane, or a strictly larger metric, keeps the smallest lane on ties
          if (lane == '0 || $signed(work_second) > $signed(best_metric)) begin
            best_metric    <= work_second;
            best_magnitude <= work_first;
            best_energy    <= work_energy;
            best_lane      <= lane;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Quality product q * E, highest bit of q first
  // ---------------------------------------------------------------------------
  logic [4:0]  quality_bits;
  logic [36:0] weighed;

  always_ff @(posedge clk) begin
    if (reset) begin
      quality_bits <= '0;
      weighed      <= '0;
    end else if (state == SCAN) begin
      quality_bits <= quality;
      weighed      <= '0;
    end else if (state == WEIGH) begin
      weighed      <= {weighed[35:0], 1'b0} + (quality_bits[4] ? {5'd0, best_energy} : 37'd0);
      quality_bits <= {quality_bits[3:0], 1'b0};
    end
  end

  // ---------------------------------------------------------------------------
  // Correction and lock
  // ---------------------------------------------------------------------------
  logic        force_nominal;
  logic        permitted;
  logic        allowed;
  logic [7:0]  correction;
  logic [3:0]  lock_run;
  logic [3:0]  loss_run;
  logic [3:0]  lock_next;
  logic [3:0]  loss_next;
  logic        small_error;
  logic        lose_lock;
  logic        use_nominal;
  logic [11:0] delta;

  // the quality test 32 * mag > q * E, with q * E formed above; it is strict
  // so that a silent window (mag = E = 0) never corrects
  assign permitted   = held_measured & held_gate & (held_symbol != 6'd0)
                     & ({best_magnitude, 5'd0} > {1'b0, weighed});
  assign small_error = ($signed(correction) >= -8'sd1) & ($signed(correction) <= 8'sd1);
  assign lock_next   = (lock_run == 4'd15) ? lock_run : lock_run + 4'd1;
  assign loss_next   = (loss_run == 4'd15) ? loss_run : loss_run + 4'd1;
  assign lose_lock   = allowed & ~small_error & locked & (loss_next >= loss_count);
  assign use_nominal = force_nominal | lose_lock;
  assign delta       = 12'd2192
                     + ((held_symbol == 6'd54 || held_symbol == 6'd55) ? 12'd64 : 12'd0);

  // The plan of the window two later is written by the capture in the update
  // cycle. A window left behind by a new start count places nothing.
  assign plan_valid   = (state == UPDATE) & held_succeed;
  assign plan_chain   = held_chain;
  assign plan_nominal = held_nominal + {20'd0, delta};
  assign plan_start   = use_nominal
                      ? plan_nominal
                      : held_start + {20'd0, delta} + {{24{correction[7]}}, correction};
  assign plan_symbol  = (held_symbol >= 6'd54) ? (held_symbol - 6'd54) : (held_symbol + 6'd2);

  // A placement clears the lock and both runs but keeps the last error.
  always_ff @(posedge clk) begin
    if (reset) begin
      last_error <= '0;
    end else if (state == UPDATE) begin
      last_error <= correction;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      allowed       <= 1'b0;
      correction    <= '0;
      force_nominal <= 1'b0;
      lock_run      <= '0;
      loss_run      <= '0;
      locked        <= 1'b0;
    end else begin
      if (state == JUDGE) begin
        allowed    <= permitted;
        correction <= permitted ? (8'({1'b0, best_lane}) - 8'(HALF_LANES)) : 8'd0;
      end

      if (state == UPDATE) begin
        if (allowed) begin
          if (small_error) begin
            lock_run <= lock_next;
            loss_run <= '0;
            if (lock_next >= lock_count) begin
              locked <= 1'b1;
            end
          end else begin
            lock_run <= '0;
            if (lose_lock) begin
              locked   <= 1'b0;
              loss_run <= '0;
            end else if (locked) begin
              loss_run <= loss_next;
            end
          end
        end

        // A loss moves the successors of this window and the next one to the
        // grid. The next window's correction still counts in the runs.
        force_nominal <= lose_lock;
      end
    end
  end

endmodule
