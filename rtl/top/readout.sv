// =============================================================================
// readout.sv : grid readout engine and AXI4-Stream master
// =============================================================================
module readout (
  input  logic              clk_core,
  input  logic              clk_fab,
  input  logic              core_reset,
  input  logic              scan_en,

  // command
  input  logic              start,
  input  logic [3:0]        mask,
  input  logic              clear,
  output logic              busy,
  input  logic              grid_ready,

  // grid reads
  output logic [3:0]        read_request,
  output logic              read_bank,
  output logic [7:0]        read_row,
  output logic              read_clear,
  input  logic [3:0]        read_grant,
  input  logic [3:0][255:0] read_data,

  // stream on clk_fab
  output logic [127:0]      axis_tdata,
  output logic              axis_tvalid,
  output logic              axis_tlast,
  input  logic              axis_tready
);

  localparam logic [7:0] LAST_ROW = 8'd251;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  // One copy for the engine and the stream, and one for each buffer row.
  logic       reset;
  logic [3:0] row_reset;

  always_ff @(posedge clk_core) begin
    reset     <= core_reset;
    row_reset <= {4{core_reset}};
  end

  // ---------------------------------------------------------------------------
  // Row sequence
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    READOUT_IDLE,
    READOUT_WAIT,
    READOUT_ROWS,
    READOUT_DRAIN
  } readout_state_t;

  readout_state_t state;
  logic [3:0]     channels_left;
  logic [1:0]     channel;
  logic           requesting;
  logic           awaiting;
  logic           awaiting_last;
  logic [2:0]     write_pointer;
  logic [2:0]     read_pointer;
  logic [2:0]     occupancy;
  logic           granted;
  logic [3:0]     remaining;
  logic [1:0]     first_channel;
  logic [1:0]     next_channel;

  function automatic logic [1:0] lowest(input logic [3:0] bits);
    lowest = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = 2'(i);
      end
    end
  endfunction

  assign occupancy     = write_pointer - read_pointer;
  assign granted       = requesting && read_grant[channel];
  assign remaining     = channels_left & ~(4'b0001 << channel);
  assign first_channel = lowest(channels_left);
  assign next_channel  = lowest(remaining);
  assign read_request  = requesting ? 4'b0001 << channel : 4'b0000;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      state         <= READOUT_IDLE;
      channels_left <= '0;
      channel       <= '0;
      read_bank     <= 1'b0;
      read_row      <= '0;
      read_clear    <= 1'b0;
      requesting    <= 1'b0;
      awaiting      <= 1'b0;
      awaiting_last <= 1'b0;
    end else begin
      awaiting <= granted;
      if (granted) begin
        awaiting_last <= read_bank && read_row == LAST_ROW;
      end

      case (state)
        READOUT_IDLE: begin
          if (start) begin
            channels_left <= mask;
            read_clear    <= clear;
            state         <= READOUT_WAIT;
          end
        end

        READOUT_WAIT: begin
          if (grid_ready) begin
            channel   <= first_channel;
            read_bank <= 1'b0;
            read_row  <= '0;
            state     <= READOUT_ROWS;
          end
        end

        READOUT_ROWS: begin
          if (granted) begin
            requesting <= 1'b0;
            if (read_row != LAST_ROW) begin
              read_row <= read_row + 8'd1;
            end else if (!read_bank) begin
              read_bank <= 1'b1;
              read_row  <= '0;
            end else begin
              channels_left <= remaining;
              channel       <= next_channel;
              read_bank     <= 1'b0;
              read_row      <= '0;
              if (remaining == 4'b0000) begin
                state <= READOUT_DRAIN;
              end
            end
          end else if (!requesting && !awaiting && occupancy < 3'd4) begin
            requesting <= 1'b1;
          end
        end

        default: begin
          if (!awaiting && occupancy == 3'd0 && !axis_tvalid) begin
            state <= READOUT_IDLE;
          end
        end
      endcase
    end
  end

  assign busy = state != READOUT_IDLE;

  // ---------------------------------------------------------------------------
  // Row buffer
  // ---------------------------------------------------------------------------

  logic [255:0]      row_data;
  logic [3:0][255:0] buffer_data;
  logic [3:0]        buffer_last;
  logic [3:0]        buffer_write;
  logic [2:0]        next_pointer;

  assign row_data     = read_data[0] | read_data[1] | read_data[2] | read_data[3];
  assign next_pointer = awaiting ? write_pointer + 3'd1 : write_pointer;

  // the row write enables are decoded a cycle early and held in flops
  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_pointer <= '0;
      buffer_last   <= '0;
      buffer_write  <= '0;
    end else begin
      write_pointer <= next_pointer;
      buffer_write  <= granted ? 4'b0001 << next_pointer[1:0] : 4'b0000;
      if (awaiting) begin
        buffer_last[write_pointer[1:0]] <= awaiting_last;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    logic clk_row;

    clock_gate u_gate_row (
      .clk       (clk_core),
      .enable    (buffer_write[i] | row_reset[i]),
      .scan_en   (scan_en),
      .gated_clk (clk_row)
    );

    logic [255:0] stored;

    always_ff @(posedge clk_row) begin
      if (row_reset[i]) begin
        stored <= '0;
      end else begin
        stored <= row_data;
      end
    end

    assign buffer_data[i] = stored;
  end

  // ---------------------------------------------------------------------------
  // Stream
  // ---------------------------------------------------------------------------

  // clk_fab is clk_core divided by two and edge aligned, so the pointers and
  // the buffer are read across as single-cycle timed paths. The core reset
  // is used directly, so that no beat is loaded from a buffer being cleared.

  logic       second_half;
  logic       load;
  logic       clk_beat;
  logic [1:0] read_index;

  assign read_index = read_pointer[1:0];
  assign load       = (!axis_tvalid || axis_tready) && read_pointer != write_pointer && !reset;

  always_ff @(posedge clk_fab) begin
    if (reset) begin
      axis_tvalid  <= 1'b0;
      axis_tlast   <= 1'b0;
      read_pointer <= '0;
      second_half  <= 1'b0;
    end else if (load) begin
      axis_tvalid <= 1'b1;
      axis_tlast  <= second_half && buffer_last[read_index];
      second_half <= !second_half;
      if (second_half) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end else if (axis_tready) begin
      axis_tvalid <= 1'b0;
    end
  end

  clock_gate u_gate_beat (
    .clk       (clk_fab),
    .enable    (load | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    if (reset) begin
      axis_tdata <= '0;
    end else if (second_half) begin
      axis_tdata <= buffer_data[read_index][255:128];
    end else begin
      axis_tdata <= buffer_data[read_index][127:0];
    end
  end

endmodule
