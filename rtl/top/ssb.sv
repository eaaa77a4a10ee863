// =============================================================================
// ssb.sv : SSB timing messages into period starts
// =============================================================================
module ssb (
  input  logic        clk,
  input  logic        core_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] ssb_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ssb_valid,
  output logic        ssb_ready,
  input  logic [3:0]  smp_reset,
  output logic [3:0]  timing_valid,
  output logic [3:0]  period_load,
  output logic [31:0] period_start,
  output logic [3:0]  start_valid,
  output logic [31:0] start_count
);

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  logic reset;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  // ---------------------------------------------------------------------------
  // Port
  // ---------------------------------------------------------------------------

  logic        message_valid;
  logic [1:0]  message_channel;
  logic [1:0]  message_slot;
  logic [31:0] message_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      ssb_ready       <= 1'b0;
      message_valid   <= 1'b0;
      message_channel <= '0;
      message_slot    <= '0;
      message_count   <= '0;
    end else begin
      ssb_ready     <= 1'b1;
      message_valid <= ssb_valid && ssb_ready;
      if (ssb_valid && ssb_ready) begin
        message_channel <= ssb_data[63:62];
        message_slot    <= ssb_data[61:60];
        message_count   <= ssb_data[31:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Period start
  // ---------------------------------------------------------------------------

  logic [31:0] slot_offset;
  logic [3:0]  message_target;

  always_comb begin
    case (message_slot)
      2'd0:    slot_offset = 32'd0;
      2'd1:    slot_offset = 32'd15408;
      2'd2:    slot_offset = 32'd30752;
      default: slot_offset = 32'd46096;
    endcase
  end

  // a message for a channel in sample reset is dropped
  assign message_target = message_valid ? (4'b0001 << message_channel) & ~smp_reset : 4'b0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      period_load  <= '0;
      period_start <= '0;
      start_valid  <= '0;
      start_count  <= '0;
      timing_valid <= '0;
    end else begin
      period_load  <= message_target;
      start_valid  <= message_target;
      timing_valid <= (timing_valid | message_target) & ~smp_reset;
      if (message_valid) begin
        period_start <= message_count - slot_offset;
        start_count  <= message_count - slot_offset;
      end
    end
  end

endmodule
