// =============================================================================
// gate_reply.sv : reply cycle of every gate decision
// =============================================================================
module gate_reply #(
  parameter int SPACING = 29
) (
  input logic                  clk,
  input logic                  core_reset,
  input logic                  run,
  input logic [55:0]           tdd,
  input logic [3:0]            timing_valid,
  input logic [3:0]            period_load,
  input logic [31:0]           period_start,
  input logic [3:0]            sym_valid,
  input logic [3:0][31:0]      sym_start
);

  logic [3:0][31:0] period;
  logic [3:0]       gate_valid;
  logic [3:0]       gate_enable;
  logic [3:0][1:0]  gate_slot;
  logic [3:0][3:0]  gate_symbol;

  gate u_gate (
    .clk          (clk),
    .core_reset   (core_reset),
    .run          (run),
    .tdd          (tdd),
    .timing_valid (timing_valid),
    .period_load  (period_load),
    .period_start (period_start),
    .period       (period),
    .sym_valid    (sym_valid),
    .sym_start    (sym_start),
    .gate_valid   (gate_valid),
    .gate_enable  (gate_enable),
    .gate_slot    (gate_slot),
    .gate_symbol  (gate_symbol)
  );

  // ---------------------------------------------------------------------------
  // Reset seen by the gate
  // ---------------------------------------------------------------------------
  // The gate registers core_reset once before use, so reset_seen is a copy of
  // its reset stage. Nothing is checked before the first reset has cleared
  // the gate, because its registers start unknown.
  logic reset_seen = 1'b0;
  logic armed      = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= core_reset;
    armed      <= armed | reset_seen;
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel

    // -------------------------------------------------------------------------
    // Window reports at most one per SPACING cycles
    // -------------------------------------------------------------------------
    // Opened windows of a channel start at least 768 samples (over 6,000
    // cycles) apart, and the proof assumes only 29. At 28 one reply can fall
    // inside the next decision, and at 26 a report that comes while the gate
    // decides gets no reply.
    logic [5:0] since_report = 6'(SPACING);

    always_ff @(posedge clk) begin
      if (sym_valid[c]) begin
        since_report <= 6'd1;
      end else if (since_report < 6'(SPACING)) begin
        since_report <= since_report + 6'd1;
      end
    end

    always_comb begin
      if (sym_valid[c]) begin
        assume (since_report == 6'(SPACING));
      end
    end

    // -------------------------------------------------------------------------
    // Decisions in flight
    // -------------------------------------------------------------------------
    // Bit a of each history is a decision whose sym_valid came a cycles ago.
    // The path is chosen by timing_valid one cycle after sym_valid, and a
    // reset drops every decision in flight.
    logic        started     = 1'b0;
    logic [29:2] short_ages  = '0;
    logic [29:2] long_ages   = '0;
    logic        short_start;
    logic        long_start;

    assign short_start = started && !timing_valid[c];
    assign long_start  = started && timing_valid[c];

    always_ff @(posedge clk) begin
      started <= armed && !reset_seen && sym_valid[c];
      if (reset_seen) begin
        short_ages <= '0;
        long_ages  <= '0;
      end else begin
        short_ages <= {short_ages[28:2], short_start};
        long_ages  <= {long_ages[28:2], long_start};
      end
    end

    // -------------------------------------------------------------------------
    // Reply cycle
    // -------------------------------------------------------------------------
    logic short_due;
    logic long_due;
    logic other_age;

    assign short_due = short_ages[4];
    assign long_due  = long_ages[29];
    assign other_age = started || (|short_ages[3:2]) || (|short_ages[29:5])
                       || (|long_ages[28:2]);

    always_comb begin
      if (armed) begin
        short_reply : assert (!short_due || gate_valid[c]);
        long_reply  : assert (!long_due || gate_valid[c]);
        reply_owned : assert (!gate_valid[c] || short_due || long_due);
        reply_alone : assert (!gate_valid[c] || !other_age);
      end
    end

    // -------------------------------------------------------------------------
    // Both paths reached
    // -------------------------------------------------------------------------
    always_comb begin
      short_seen : cover (armed && short_due && gate_valid[c]);
      long_seen  : cover (armed && long_due && gate_valid[c]);
    end

  end

endmodule
