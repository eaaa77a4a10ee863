// =============================================================================
// smp_if.sv : sample link input, clock-crossing FIFO and counter
// =============================================================================
module smp_if (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        clk_core,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] smp_iq,
  input  logic        smp_valid,
  output logic        sample_valid,
  output logic [31:0] sample_iq,
  output logic [31:0] sample_count,
  output logic [31:0] next_count,
  output logic        sample_reset
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic link_reset_smp;
  logic link_reset_core;
  logic core_running;
  logic core_reset_smp;
  logic write_active;
  logic write_reset;
  logic write_active_core;
  logic write_seen_reset;
  logic read_active;
  logic read_reset;

  reset_sync u_link_reset_smp (
    .clk       (clk_smp),
    .rst_n     (rst_smp_n),
    .test_mode (test_mode),
    .reset     (link_reset_smp)
  );

  reset_sync u_link_reset_core (
    .clk       (clk_core),
    .rst_n     (rst_smp_n),
    .test_mode (test_mode),
    .reset     (link_reset_core)
  );

  // core reset as a flop output, safe to use as an asynchronous assert
  always_ff @(posedge clk_core) begin
    if (reset) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  reset_sync u_core_reset_smp (
    .clk       (clk_smp),
    .rst_n     (core_running),
    .test_mode (test_mode),
    .reset     (core_reset_smp)
  );

  // write side
  assign write_reset = link_reset_smp | core_reset_smp;

  always_ff @(posedge clk_smp) begin
    if (write_reset) begin
      write_active <= 1'b0;
    end else begin
      write_active <= 1'b1;
    end
  end

  // Left without reset so that the flag keeps tracking the write side while
  // the core is in reset, and a stale low is never taken for a fresh one.
  sync_bit u_write_active_sync (
    .clk   (clk_core),
    .reset (1'b0),
    .d     (write_active),
    .q     (write_active_core)
  );

  // The read side leaves reset only after it has seen the write side go
  // through reset and out again. A short pulse on either reset would
  // otherwise release the read side onto a write pointer not yet cleared.
  always_ff @(posedge clk_core) begin
    if (reset || link_reset_core) begin
      write_seen_reset <= 1'b0;
    end else if (!write_active_core) begin
      write_seen_reset <= 1'b1;
    end
  end

  assign read_reset = reset | link_reset_core | ~write_seen_reset | ~write_active_core;

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_active <= 1'b0;
    end else begin
      read_active <= 1'b1;
    end
  end

  assign sample_reset = ~read_active;

  // ---------------------------------------------------------------------------
  // Write side (clk_smp)
  // ---------------------------------------------------------------------------

  logic        input_valid;
  logic [31:0] input_iq;
  logic [3:0]  write_binary;
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_smp;
  logic        fifo_full;
  logic        write_enable;
  logic [31:0] entry_word [8];

  // input register
  always_ff @(posedge clk_smp) begin
    if (write_reset) begin
      input_valid <= 1'b0;
      input_iq    <= '0;
    end else begin
      input_valid <= smp_valid;
      input_iq    <= smp_iq;
    end
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
    sync_bit u_sync (
      .clk   (clk_smp),
      .reset (write_reset),
      .d     (read_gray[bit_index]),
      .q     (read_gray_smp[bit_index])
    );
  end

  assign fifo_full         = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign write_enable      = input_valid & ~fifo_full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge clk_smp) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // storage, one gated clock per entry
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clk;
    logic entry_load;
    logic [31:0] word;

    assign entry_load = write_reset | (write_enable & (write_binary[2:0] == 3'(entry)));

    clock_gate u_gate (
      .clk       (clk_smp),
      .enable    (entry_load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write_reset) begin
        word <= '0;
      end else begin
        word <= input_iq;
      end
    end

    assign entry_word[entry] = word;
  end

  // ---------------------------------------------------------------------------
  // Read side (clk_core)
  // ---------------------------------------------------------------------------

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_core;
  logic       read_enable;
  logic       popping;
  logic [2:0] pop_entry;
  logic       count_low_full;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk   (clk_core),
      .reset (read_reset),
      .d     (write_gray[bit_index]),
      .q     (write_gray_core[bit_index])
    );
  end

  // Storage is read only for entries that the synchronized pointer shows as
  // written, so the clk_smp to clk_core data paths need no synchronizer.
  assign read_enable      = read_gray != write_gray_core;
  assign read_binary_next = read_binary + 4'd1;

  // pointer step
  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray   <= '0;
      popping     <= 1'b0;
      pop_entry   <= '0;
    end else begin
      popping <= read_enable;
      if (read_enable) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        pop_entry   <= read_binary[2:0];
      end
    end
  end

  // word and count, a cycle later to keep the compare off the wide enables
  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      sample_valid <= 1'b0;
      sample_iq    <= '0;
      sample_count <= '0;
      next_count   <= '0;
    end else begin
      sample_valid <= popping;
      if (popping) begin
        sample_iq         <= entry_word[pop_entry];
        sample_count      <= next_count;
        next_count[15:0]  <= next_count[15:0] + 16'd1;
        if (count_low_full) begin
          next_count[31:16] <= next_count[31:16] + 16'd1;
        end
      end
    end
  end

  // The carry into the upper half is registered to keep the 32-bit increment
  // off one cycle. Samples are at least 8 cycles apart, so it is never stale.
  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      count_low_full <= 1'b0;
    end else begin
      count_low_full <= &next_count[15:0];
    end
  end

endmodule
