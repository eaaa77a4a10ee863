// =============================================================================
// rtsa_channel.sv : channel partition top
// =============================================================================
module rtsa_channel #(
  parameter int HYPOTHESES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,

  input  logic [31:0] smp_iq,
  input  logic        smp_valid,

  input  logic        start_valid,
  input  logic [31:0] start_count,

  output logic        sym_valid,
  output logic [31:0] sym_start,
  output logic        sym_lock,

  input  logic        gate_valid,
  input  logic        gate_enable,
  input  logic [1:0]  gate_slot,
  input  logic [3:0]  gate_symbol,

  output logic        rbp_valid,
  output logic [6:0]  rbp_rb,
  output logic [1:0]  rbp_slot,
  output logic [3:0]  rbp_symbol,
  output logic [15:0] rbp_mantissa,
  output logic [5:0]  rbp_exponent,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Boundary registers
  // ---------------------------------------------------------------------------

  logic        reset;
  logic        start_valid_q;
  logic [31:0] start_count_q;
  logic        gate_valid_q;
  logic        gate_enable_q;
  logic [1:0]  gate_slot_q;
  logic [3:0]  gate_symbol_q;
  logic        reg_req_q;
  logic        reg_we_q;
  logic [9:0]  reg_addr_q;
  logic [31:0] reg_wdata_q;

  // one more stage of the synchronous reset pipeline
  always_ff @(posedge clk_core) begin
    reset <= ~rst_core_n;
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      start_valid_q <= 1'b0;
      start_count_q <= '0;
      gate_valid_q  <= 1'b0;
      gate_enable_q <= 1'b0;
      gate_slot_q   <= '0;
      gate_symbol_q <= '0;
      reg_req_q     <= 1'b0;
      reg_we_q      <= 1'b0;
      reg_addr_q    <= '0;
      reg_wdata_q   <= '0;
    end else begin
      start_valid_q <= start_valid;
      start_count_q <= start_count;
      gate_valid_q  <= gate_valid;
      gate_enable_q <= gate_enable;
      gate_slot_q   <= gate_slot;
      gate_symbol_q <= gate_symbol;
      reg_req_q     <= reg_req;
      reg_we_q      <= reg_we;
      reg_addr_q    <= reg_addr;
      reg_wdata_q   <= reg_wdata;
    end
  end

  // scan chains are stitched in layout
  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Sample link
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [31:0] sample_iq;
  logic [31:0] sample_count;
  logic [31:0] next_count;
  logic        sample_reset;

  smp_if u_smp_if (
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .clk_core     (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .smp_iq       (smp_iq),
    .smp_valid    (smp_valid),
    .sample_valid (sample_valid),
    .sample_iq    (sample_iq),
    .sample_count (sample_count),
    .next_count   (next_count),
    .sample_reset (sample_reset)
  );

  // ---------------------------------------------------------------------------
  // Capture and tracker
  // ---------------------------------------------------------------------------

  logic        run;
  logic [7:0]  taper_length;
  logic [4:0]  quality;
  logic [3:0]  lock_count;
  logic [3:0]  loss_count;
  logic [1:0]  half_free;
  logic        gate_known;
  logic        gate_decided_enable;
  logic [63:0] ring_rd;
  logic        win_open;
  logic        win_half;
  logic [31:0] win_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0]  win_symbol;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        win_close;
  logic        win_close_half;
  logic [15:0] win_max;
  logic        win_overrun;
  logic [3:0]  ring_ce;
  logic        ring_we;
  logic [7:0]  ring_addr;
  logic [63:0] ring_wd;
  logic        locked;
  logic [7:0]  last_error;
  logic        placed;

  capture #(
    .HYPOTHESES (HYPOTHESES)
  ) u_capture (
    .clk            (clk_core),
    .reset          (reset),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_iq      (sample_iq),
    .sample_count   (sample_count),
    .sample_reset   (sample_reset),
    .run            (run),
    .taper_length   (taper_length),
    .quality        (quality),
    .lock_count     (lock_count),
    .loss_count     (loss_count),
    .start_valid    (start_valid_q),
    .start_count    (start_count_q),
    .half_free      (half_free),
    .gate_known     (gate_known),
    .gate_enable    (gate_decided_enable),
    .ring_rd        (ring_rd),
    .win_open       (win_open),
    .win_half       (win_half),
    .win_start      (win_start),
    .win_symbol     (win_symbol),
    .win_close      (win_close),
    .win_close_half (win_close_half),
    .win_max        (win_max),
    .win_overrun    (win_overrun),
    .ring_ce        (ring_ce),
    .ring_we        (ring_we),
    .ring_addr      (ring_addr),
    .ring_wd        (ring_wd),
    .locked         (locked),
    .last_error     (last_error),
    .placed         (placed)
  );

  // ---------------------------------------------------------------------------
  // Transform and power pass
  // ---------------------------------------------------------------------------

  logic        fft_start;
  logic        fft_half;
  logic [15:0] fft_in_max;
  logic        fft_done;
  logic [4:0]  fft_exponent;
  logic        fft_bank_a_ce;
  logic        fft_bank_a_we;
  logic [7:0]  fft_bank_a_addr;
  logic [63:0] fft_bank_a_wd;
  logic        fft_bank_b_ce;
  logic        fft_bank_b_we;
  logic [7:0]  fft_bank_b_addr;
  logic [63:0] fft_bank_b_wd;
  logic        fft_twiddle_ce;
  logic [7:0]  fft_twiddle_addr;
  logic [63:0] engine_rd_a;
  logic [63:0] engine_rd_b;
  logic [31:0] twiddle_rd;

  fft u_fft (
    .clk          (clk_core),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (fft_start),
    .half         (fft_half),
    .in_max       (fft_in_max),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy         (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done         (fft_done),
    .exponent     (fft_exponent),
    .bank_a_ce    (fft_bank_a_ce),
    .bank_a_we    (fft_bank_a_we),
    .bank_a_addr  (fft_bank_a_addr),
    .bank_a_wd    (fft_bank_a_wd),
    .bank_a_rd    (engine_rd_a),
    .bank_b_ce    (fft_bank_b_ce),
    .bank_b_we    (fft_bank_b_we),
    .bank_b_addr  (fft_bank_b_addr),
    .bank_b_wd    (fft_bank_b_wd),
    .bank_b_rd    (engine_rd_b),
    .twiddle_ce   (fft_twiddle_ce),
    .twiddle_addr (fft_twiddle_addr),
    .twiddle_rd   (twiddle_rd)
  );

  logic        power_start;
  logic        power_half;
  logic [4:0]  power_exponent;
  logic        power_done;
  logic        power_bank_a_ce;
  logic [7:0]  power_bank_a_addr;
  logic        power_bank_b_ce;
  logic [7:0]  power_bank_b_addr;
  logic        rb_valid;
  logic [6:0]  rb_index;
  logic [15:0] rb_mantissa;
  logic [5:0]  rb_exponent;
  logic [1:0]  power_slot;
  logic [3:0]  power_symbol;

  rbpower u_rbpower (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (power_start),
    .half        (power_half),
    .exponent    (power_exponent),
    /* verilator lint_off PINCONNECTEMPTY */
    .busy        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .done        (power_done),
    .bank_a_ce   (power_bank_a_ce),
    .bank_a_addr (power_bank_a_addr),
    .bank_a_rd   (engine_rd_a),
    .bank_b_ce   (power_bank_b_ce),
    .bank_b_addr (power_bank_b_addr),
    .bank_b_rd   (engine_rd_b),
    .rb_valid    (rb_valid),
    .rb_index    (rb_index),
    .rb_mantissa (rb_mantissa),
    .rb_exponent (rb_exponent)
  );

  // ---------------------------------------------------------------------------
  // Sequencer and memories
  // ---------------------------------------------------------------------------

  logic [3:0]        bank_ce;
  logic [3:0]        bank_we;
  logic [3:0][7:0]   bank_addr;
  logic [3:0][63:0]  bank_wd;
  logic [3:0][63:0]  bank_rd;
  logic              twiddle_ce;
  logic              twiddle_we;
  logic [7:0]        twiddle_addr;
  logic [31:0]       twiddle_wd;
  logic              twiddle_request;
  logic              twiddle_write;
  logic [7:0]        twiddle_address;
  logic [31:0]       twiddle_wdata;
  logic              twiddle_done;
  logic              overrun;
  logic [4:0]        last_exponent;
  logic [15:0]       cycles_max;
  logic [31:0]       windows;
  logic              overrun_clear;
  logic              cycles_clear;

  sequencer u_sequencer (
    .clk               (clk_core),
    .reset             (reset),
    .sample_reset      (sample_reset),
    .scan_en           (scan_en),
    .win_open          (win_open),
    .win_half          (win_half),
    .win_close         (win_close),
    .win_close_half    (win_close_half),
    .win_max           (win_max),
    .win_overrun       (win_overrun),
    .half_free         (half_free),
    .gate_known        (gate_known),
    .gate_enable       (gate_decided_enable),
    .ring_ce           (ring_ce),
    .ring_we           (ring_we),
    .ring_addr         (ring_addr),
    .ring_wd           (ring_wd),
    .ring_rd           (ring_rd),
    .decision_valid    (gate_valid_q),
    .decision_enable   (gate_enable_q),
    .decision_slot     (gate_slot_q),
    .decision_symbol   (gate_symbol_q),
    .fft_start         (fft_start),
    .fft_half          (fft_half),
    .fft_in_max        (fft_in_max),
    .fft_done          (fft_done),
    .fft_exponent      (fft_exponent),
    .fft_bank_a_ce     (fft_bank_a_ce),
    .fft_bank_a_we     (fft_bank_a_we),
    .fft_bank_a_addr   (fft_bank_a_addr),
    .fft_bank_a_wd     (fft_bank_a_wd),
    .fft_bank_b_ce     (fft_bank_b_ce),
    .fft_bank_b_we     (fft_bank_b_we),
    .fft_bank_b_addr   (fft_bank_b_addr),
    .fft_bank_b_wd     (fft_bank_b_wd),
    .fft_twiddle_ce    (fft_twiddle_ce),
    .fft_twiddle_addr  (fft_twiddle_addr),
    .power_start       (power_start),
    .power_half        (power_half),
    .power_exponent    (power_exponent),
    .power_done        (power_done),
    .power_bank_a_ce   (power_bank_a_ce),
    .power_bank_a_addr (power_bank_a_addr),
    .power_bank_b_ce   (power_bank_b_ce),
    .power_bank_b_addr (power_bank_b_addr),
    .power_valid       (rb_valid),
    .engine_rd_a       (engine_rd_a),
    .engine_rd_b       (engine_rd_b),
    .power_slot        (power_slot),
    .power_symbol      (power_symbol),
    .bank_ce           (bank_ce),
    .bank_we           (bank_we),
    .bank_addr         (bank_addr),
    .bank_wd           (bank_wd),
    .bank_rd           (bank_rd),
    .twiddle_ce        (twiddle_ce),
    .twiddle_we        (twiddle_we),
    .twiddle_addr      (twiddle_addr),
    .twiddle_wd        (twiddle_wd),
    .twiddle_request   (twiddle_request),
    .twiddle_write     (twiddle_write),
    .twiddle_address   (twiddle_address),
    .twiddle_wdata     (twiddle_wdata),
    .twiddle_done      (twiddle_done),
    .overrun           (overrun),
    .last_exponent     (last_exponent),
    .cycles_max        (cycles_max),
    .windows           (windows),
    .overrun_clear     (overrun_clear),
    .cycles_clear      (cycles_clear)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_ring
    ring_bank u_ring (
      .clk  (clk_core),
      .ce   (bank_ce[bank]),
      .we   (bank_we[bank]),
      .addr (bank_addr[bank]),
      .wd   (bank_wd[bank]),
      .rd   (bank_rd[bank])
    );
  end

  twiddle_bank u_twiddle (
    .clk  (clk_core),
    .ce   (twiddle_ce),
    .we   (twiddle_we),
    .addr (twiddle_addr),
    .wd   (twiddle_wd),
    .rd   (twiddle_rd)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  regs u_regs (
    .clk             (clk_core),
    .reset           (reset),
    .req             (reg_req_q),
    .we              (reg_we_q),
    .addr            (reg_addr_q),
    .wdata           (reg_wdata_q),
    .ack             (reg_ack),
    .rdata           (reg_rdata),
    .twiddle_request (twiddle_request),
    .twiddle_write   (twiddle_write),
    .twiddle_address (twiddle_address),
    .twiddle_wdata   (twiddle_wdata),
    .twiddle_done    (twiddle_done),
    .twiddle_rdata   (twiddle_rd),
    .run             (run),
    .taper_length    (taper_length),
    .quality         (quality),
    .lock_count      (lock_count),
    .loss_count      (loss_count),
    .locked          (locked),
    .placed          (placed),
    .overrun         (overrun),
    .last_error      (last_error),
    .last_exponent   (last_exponent),
    .next_count      (next_count),
    .cycles_max      (cycles_max),
    .windows         (windows),
    .overrun_clear   (overrun_clear),
    .cycles_clear    (cycles_clear)
  );

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core) begin
    if (reset) begin
      sym_valid <= 1'b0;
      sym_start <= '0;
      sym_lock  <= 1'b0;
    end else begin
      sym_valid <= win_open;
      sym_lock  <= locked;
      if (win_open) begin
        sym_start <= win_start;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      rbp_valid    <= 1'b0;
      rbp_rb       <= '0;
      rbp_slot     <= '0;
      rbp_symbol   <= '0;
      rbp_mantissa <= '0;
      rbp_exponent <= '0;
    end else begin
      rbp_valid <= rb_valid;
      if (rb_valid) begin
        rbp_rb       <= rb_index;
        rbp_slot     <= power_slot;
        rbp_symbol   <= power_symbol;
        rbp_mantissa <= rb_mantissa;
        rbp_exponent <= rb_exponent;
      end
    end
  end

endmodule
