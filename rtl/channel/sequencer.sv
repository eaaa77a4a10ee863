// =============================================================================
// sequencer.sv : ring ownership, transform order and memory muxing
// =============================================================================
module sequencer (
  input  logic              clk,
  input  logic              reset,
  input  logic              sample_reset,
  input  logic              scan_en,

  // capture
  input  logic              win_open,
  input  logic              win_half,
  input  logic              win_close,
  input  logic              win_close_half,
  input  logic [15:0]       win_max,
  input  logic              win_overrun,
  output logic [1:0]        half_free,
  output logic              gate_known,
  output logic              gate_enable,
  input  logic [3:0]        ring_ce,
  input  logic              ring_we,
  input  logic [7:0]        ring_addr,
  input  logic [63:0]       ring_wd,
  output logic [63:0]       ring_rd,

  // gate decision, registered at the boundary
  input  logic              decision_valid,
  input  logic              decision_enable,
  input  logic [1:0]        decision_slot,
  input  logic [3:0]        decision_symbol,

  // fft
  output logic              fft_start,
  output logic              fft_half,
  output logic [15:0]       fft_in_max,
  input  logic              fft_done,
  input  logic [4:0]        fft_exponent,
  input  logic              fft_bank_a_ce,
  input  logic              fft_bank_a_we,
  input  logic [7:0]        fft_bank_a_addr,
  input  logic [63:0]       fft_bank_a_wd,
  input  logic              fft_bank_b_ce,
  input  logic              fft_bank_b_we,
  input  logic [7:0]        fft_bank_b_addr,
  input  logic [63:0]       fft_bank_b_wd,
  input  logic              fft_twiddle_ce,
  input  logic [7:0]        fft_twiddle_addr,

  // rbpower
  output logic              power_start,
  output logic              power_half,
  output logic [4:0]        power_exponent,
  input  logic              power_done,
  input  logic              power_bank_a_ce,
  input  logic [7:0]        power_bank_a_addr,
  input  logic              power_bank_b_ce,
  input  logic [7:0]        power_bank_b_addr,
  input  logic              power_valid,

  // read data of the active half, for fft and rbpower
  output logic [63:0]       engine_rd_a,
  output logic [63:0]       engine_rd_b,

  // tag of the window being measured
  output logic [1:0]        power_slot,
  output logic [3:0]        power_symbol,

  // ring and twiddle banks
  output logic [3:0]        bank_ce,
  output logic [3:0]        bank_we,
  output logic [3:0][7:0]   bank_addr,
  output logic [3:0][63:0]  bank_wd,
  input  logic [3:0][63:0]  bank_rd,
  output logic              twiddle_ce,
  output logic              twiddle_we,
  output logic [7:0]        twiddle_addr,
  output logic [31:0]       twiddle_wd,

  // register access to the twiddle bank
  input  logic              twiddle_request,
  input  logic              twiddle_write,
  input  logic [7:0]        twiddle_address,
  input  logic [31:0]       twiddle_wdata,
  output logic              twiddle_done,

  // status
  output logic              overrun,
  output logic [4:0]        last_exponent,
  output logic [15:0]       cycles_max,
  output logic [31:0]       windows,
  input  logic              overrun_clear,
  input  logic              cycles_clear
);

  // ---------------------------------------------------------------------------
  // Ring halves
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    FREE,
    CAPTURE,
    TRANSFORM
  } owner_t;

  typedef enum logic [1:0] {
    IDLE,
    FFT,
    POWER
  } job_t;

  owner_t       owner [2];
  logic   [1:0] pending;
  logic   [1:0] decided;
  logic   [1:0] enabled;
  logic   [1:0] slot [2];
  logic   [3:0] symbol [2];
  logic  [15:0] block_max [2];
  logic         newest_half;
  logic         newest_valid;
  logic         last_closed_half;

  job_t         job;
  logic         job_half;
  logic   [1:0] job_done;
  logic         start_job;
  logic         next_half;
  logic         close_enabled;
  logic         close_transform;

  assign close_enabled   = decided[win_close_half] & enabled[win_close_half];
  assign close_transform = win_close & close_enabled & (owner[win_close_half] == CAPTURE) & ~sample_reset;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic opening;
    logic closing;
    logic deciding;

    assign opening  = win_open & (win_half == 1'(half));
    assign closing  = win_close & (win_close_half == 1'(half)) & (owner[half] == CAPTURE);
    assign deciding = decision_valid & newest_valid & (newest_half == 1'(half));

    always_ff @(posedge clk) begin
      if (reset) begin
        owner[half]     <= FREE;
        pending[half]   <= 1'b0;
        decided[half]   <= 1'b0;
        enabled[half]   <= 1'b0;
        slot[half]      <= '0;
        symbol[half]    <= '0;
        block_max[half] <= '0;
      end else begin
        // an open window is dropped with the sample path, a closed one runs on
        if (sample_reset && owner[half] == CAPTURE) begin
          owner[half] <= FREE;
        end else if (opening) begin
          owner[half] <= CAPTURE;
        end else if (closing) begin
          owner[half] <= close_enabled ? TRANSFORM : FREE;
        end else if (job_done[half]) begin
          owner[half] <= FREE;
        end

        if (close_transform && win_close_half == 1'(half)) begin
          pending[half]   <= 1'b1;
          block_max[half] <= win_max;
        end else if (start_job && next_half == 1'(half)) begin
          pending[half] <= 1'b0;
        end

        if (opening) begin
          decided[half] <= 1'b0;
          enabled[half] <= 1'b0;
        end else if (deciding) begin
          decided[half] <= 1'b1;
          enabled[half] <= decision_enable;
          slot[half]    <= decision_slot;
          symbol[half]  <= decision_symbol;
        end
      end
    end

    assign half_free[half] = owner[half] == FREE;
  end

  always_ff @(posedge clk) begin
    if (reset || sample_reset) begin
      newest_valid <= 1'b0;
      newest_half  <= 1'b0;
    end else if (win_open) begin
      newest_valid <= 1'b1;
      newest_half  <= win_half;
    end
  end

  assign gate_known  = newest_valid & decided[newest_half];
  assign gate_enable = enabled[newest_half];

  // ---------------------------------------------------------------------------
  // Transform and power pass
  // ---------------------------------------------------------------------------

  logic twiddle_pending;
  logic twiddle_grant;

  // the older of two closed halves goes first
  assign next_half = (pending == 2'b11) ? ~last_closed_half : pending[1];

  // a waiting register access to the twiddle bank takes the idle cycle
  assign twiddle_grant = twiddle_pending & (job != FFT);
  assign start_job     = (job == IDLE) & (pending != 2'b00) & ~twiddle_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_closed_half <= 1'b0;
    end else if (close_transform) begin
      last_closed_half <= win_close_half;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job            <= IDLE;
      job_half       <= 1'b0;
      job_done       <= '0;
      fft_start      <= 1'b0;
      fft_half       <= 1'b0;
      fft_in_max     <= '0;
      power_start    <= 1'b0;
      power_half     <= 1'b0;
      power_exponent <= '0;
      power_slot     <= '0;
      power_symbol   <= '0;
      last_exponent  <= '0;
    end else begin
      fft_start   <= 1'b0;
      power_start <= 1'b0;
      job_done    <= '0;
      case (job)
        IDLE: begin
          if (start_job) begin
            job          <= FFT;
            job_half     <= next_half;
            fft_start    <= 1'b1;
            fft_half     <= next_half;
            fft_in_max   <= block_max[next_half];
            power_half   <= next_half;
            power_slot   <= slot[next_half];
            power_symbol <= symbol[next_half];
          end
        end
        FFT: begin
          if (fft_done) begin
            job            <= POWER;
            power_start    <= 1'b1;
            power_exponent <= fft_exponent;
            last_exponent  <= fft_exponent;
          end
        end
        default: begin
          if (power_done) begin
            job                <= IDLE;
            job_done[job_half] <= 1'b1;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Ring bank muxing
  // ---------------------------------------------------------------------------

  logic [3:0] capture_read;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam bit HALF   = bank[1];
    localparam bit PARITY = bank[0];

    logic engine_owns;
    logic fft_owns;

    assign engine_owns = job != IDLE && job_half == HALF;
    assign fft_owns    = job == FFT;

    always_comb begin
      if (engine_owns && fft_owns) begin
        bank_ce[bank]   = PARITY ? fft_bank_b_ce   : fft_bank_a_ce;
        bank_we[bank]   = PARITY ? fft_bank_b_we   : fft_bank_a_we;
        bank_addr[bank] = PARITY ? fft_bank_b_addr : fft_bank_a_addr;
      end else if (engine_owns) begin
        bank_ce[bank]   = PARITY ? power_bank_b_ce   : power_bank_a_ce;
        bank_we[bank]   = 1'b0;
        bank_addr[bank] = PARITY ? power_bank_b_addr : power_bank_a_addr;
      end else begin
        bank_ce[bank]   = ring_ce[bank];
        bank_we[bank]   = ring_we;
        bank_addr[bank] = ring_addr;
      end
    end

    assign bank_wd[bank] = engine_owns ? (PARITY ? fft_bank_b_wd : fft_bank_a_wd) : ring_wd;

    always_ff @(posedge clk) begin
      if (reset) begin
        capture_read[bank] <= 1'b0;
      end else begin
        capture_read[bank] <= ring_ce[bank] & ~engine_owns;
      end
    end
  end

  always_comb begin
    ring_rd = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (capture_read[bank]) begin
        ring_rd = ring_rd | bank_rd[bank];
      end
    end
  end

  assign engine_rd_a = job_half ? bank_rd[2] : bank_rd[0];
  assign engine_rd_b = job_half ? bank_rd[3] : bank_rd[1];

  // ---------------------------------------------------------------------------
  // Twiddle bank
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_pending <= 1'b0;
      twiddle_done    <= 1'b0;
    end else begin
      if (twiddle_request) begin
        twiddle_pending <= 1'b1;
      end else if (twiddle_grant) begin
        twiddle_pending <= 1'b0;
      end
      twiddle_done <= twiddle_grant;
    end
  end

  always_comb begin
    if (job == FFT) begin
      twiddle_ce   = fft_twiddle_ce;
      twiddle_we   = 1'b0;
      twiddle_addr = fft_twiddle_addr;
    end else begin
      twiddle_ce   = twiddle_grant;
      twiddle_we   = twiddle_grant & twiddle_write;
      twiddle_addr = twiddle_address;
    end
  end

  assign twiddle_wd = twiddle_wdata;

  // ---------------------------------------------------------------------------
  // Counters and status
  // ---------------------------------------------------------------------------

  logic [15:0] elapsed [2];

  // Each count starts from the capture's last write to its half, which comes
  // a few cycles before win_close, and runs to the cycle in which the RB
  // power is driven on rbp_, one after power_valid.
  for (genvar half = 0; half < 2; half++) begin : g_elapsed
    logic        writing;
    logic [3:0]  write_age;
    logic        counter_clk;
    logic        starting;
    logic        counting;
    logic [15:0] count;

    assign writing = ring_we & (ring_ce[2 * half] | ring_ce[2 * half + 1]);

    always_ff @(posedge clk) begin
      if (reset) begin
        write_age <= 4'hf;
      end else if (writing) begin
        write_age <= 4'd1;
      end else if (write_age != 4'hf) begin
        write_age <= write_age + 4'd1;
      end
    end

    assign starting = close_transform & (win_close_half == 1'(half));
    assign counting = owner[half] == TRANSFORM;

    // clocked only while its half waits for or runs the transform
    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset | starting | counting),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (reset) begin
        count <= '0;
      end else if (starting) begin
        count <= 16'(write_age) + 16'd2;
      end else if (count != 16'hffff) begin
        count <= count + 16'd1;
      end
    end

    assign elapsed[half] = count;
  end

  // RB powers leave in order, so the last of a window has the largest count.
  // The count is taken first and compared in the next cycle.
  logic        power_seen;
  logic [15:0] power_elapsed;

  always_ff @(posedge clk) begin
    if (reset) begin
      power_seen    <= 1'b0;
      power_elapsed <= '0;
    end else begin
      power_seen <= power_valid;
      if (power_valid) begin
        power_elapsed <= elapsed[power_half];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cycles_clear) begin
      cycles_max <= '0;
    end else if (power_seen && power_elapsed > cycles_max) begin
      cycles_max <= power_elapsed;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun <= 1'b0;
    end else if (win_overrun) begin
      overrun <= 1'b1;
    end else if (overrun_clear) begin
      overrun <= 1'b0;
    end
  end

  logic        windows_clk;
  logic        windows_low_full;
  logic [15:0] windows_low;
  logic [15:0] windows_high;

  clock_gate u_windows_gate (
    .clk       (clk),
    .enable    (reset | win_close),
    .scan_en   (scan_en),
    .gated_clk (windows_clk)
  );

  // The carry into the upper half is registered to keep the 32-bit increment
  // off one cycle. Closes are thousands of cycles apart, so it is never stale.
  always_ff @(posedge clk) begin
    if (reset) begin
      windows_low_full <= 1'b0;
    end else begin
      windows_low_full <= &windows_low;
    end
  end

  always_ff @(posedge windows_clk) begin
    if (reset) begin
      windows_low  <= '0;
      windows_high <= '0;
    end else begin
      windows_low <= windows_low + 16'd1;
      if (windows_low_full) begin
        windows_high <= windows_high + 16'd1;
      end
    end
  end

  assign windows = {windows_high, windows_low};

endmodule
