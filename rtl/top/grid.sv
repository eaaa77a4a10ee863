// =============================================================================
// grid.sv : resource-block power grid engine of one channel
// =============================================================================
module grid (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // RB powers from the partition
  input  logic         rbp_valid,
  input  logic [6:0]   rbp_rb,
  input  logic [1:0]   rbp_slot,
  input  logic [3:0]   rbp_symbol,
  input  logic [15:0]  rbp_mantissa,
  input  logic [5:0]   rbp_exponent,

  // settings and status
  input  logic [5:0]   reference_level,
  input  logic         saturation_clear,
  output logic         saturation,
  output logic         ready,

  // readout
  input  logic         read_request,
  input  logic         read_bank,
  input  logic [7:0]   read_row,
  input  logic         read_clear,
  output logic         read_grant,
  output logic [255:0] read_data,

  // grid banks
  output logic         bank0_ce,
  output logic         bank0_we,
  output logic [7:0]   bank0_addr,
  output logic [255:0] bank0_wd,
  input  logic [255:0] bank0_rd,
  output logic         bank1_ce,
  output logic         bank1_we,
  output logic [7:0]   bank1_addr,
  output logic [255:0] bank1_wd,
  input  logic [255:0] bank1_rd
);

  localparam logic [21:0] SUM_FULL = 22'h3F_FFFF;

  // ---------------------------------------------------------------------------
  // Reset stage
  // ---------------------------------------------------------------------------

  // One copy drives the control and one each half of the lane registers.
  logic       reset;
  logic [1:0] lane_reset;

  always_ff @(posedge clk) begin
    reset      <= core_reset;
    lane_reset <= {2{core_reset}};
  end

  // ---------------------------------------------------------------------------
  // RB powers at the edge
  // ---------------------------------------------------------------------------

  logic        edge_valid;
  logic [6:0]  edge_rb;
  logic [1:0]  edge_slot;
  logic [3:0]  edge_symbol;
  logic [15:0] edge_mantissa;
  logic [5:0]  edge_exponent;
  logic        clk_edge;

  // powers that arrive during grid init are dropped
  always_ff @(posedge clk) begin
    if (reset) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= rbp_valid && ready;
    end
  end

  clock_gate u_gate_edge (
    .clk       (clk),
    .enable    (rbp_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_edge)
  );

  always_ff @(posedge clk_edge) begin
    if (reset) begin
      edge_rb       <= '0;
      edge_slot     <= '0;
      edge_symbol   <= '0;
      edge_mantissa <= '0;
      edge_exponent <= '0;
    end else begin
      edge_rb       <= rbp_rb;
      edge_slot     <= rbp_slot;
      edge_symbol   <= rbp_symbol;
      edge_mantissa <= rbp_mantissa;
      edge_exponent <= rbp_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment, first stage
  // ---------------------------------------------------------------------------

  logic [4:0]  slot_symbol;
  logic [7:0]  row_value;
  logic [3:0]  leading_one;
  logic [6:0]  exponent_minus_reference;
  logic [5:0]  reference_minus_exponent;

  logic        first_valid;
  logic        first_bank;
  logic [7:0]  first_row;
  logic [2:0]  first_lane;
  logic [15:0] first_mantissa;
  logic        first_nonzero;
  logic [3:0]  first_leading;
  logic        first_left;
  logic [5:0]  first_amount;
  logic [6:0]  first_level;
  logic        clk_first;

  assign slot_symbol = edge_slot[0] ? 5'(edge_symbol) + 5'd14 : 5'(edge_symbol);
  assign row_value   = {slot_symbol, 3'b000} + 8'(slot_symbol) + 8'(edge_rb[6:3]);

  always_comb begin
    leading_one = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (edge_mantissa[i]) begin
        leading_one = 4'(i);
      end
    end
  end

  assign exponent_minus_reference = {1'b0, edge_exponent} - {1'b0, reference_level};
  assign reference_minus_exponent = reference_level - edge_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= edge_valid;
    end
  end

  clock_gate u_gate_first (
    .clk       (clk),
    .enable    (edge_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_first)
  );

  always_ff @(posedge clk_first) begin
    if (reset) begin
      first_bank     <= 1'b0;
      first_row      <= '0;
      first_lane     <= '0;
      first_mantissa <= '0;
      first_nonzero  <= 1'b0;
      first_leading  <= '0;
      first_left     <= 1'b0;
      first_amount   <= '0;
      first_level    <= '0;
    end else begin
      first_bank     <= edge_slot[1];
      first_row      <= row_value;
      first_lane     <= edge_rb[2:0];
      first_mantissa <= edge_mantissa;
      first_nonzero  <= edge_mantissa != 16'h0000;
      first_leading  <= leading_one;
      first_left     <= !exponent_minus_reference[6];
      first_amount   <= exponent_minus_reference[6] ? reference_minus_exponent
                                                    : exponent_minus_reference[5:0];
      first_level    <= {1'b0, edge_exponent} + 7'(leading_one) + 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Alignment, second stage
  // ---------------------------------------------------------------------------

  logic        left_overflow;
  logic [21:0] aligned_value;
  logic [2:0]  fraction;
  logic [9:0]  code_value;

  logic        second_valid;
  logic        second_saturated;
  logic        second_bank;
  logic [7:0]  second_row;
  logic [2:0]  second_lane;
  logic [21:0] second_value;
  logic [9:0]  second_code;
  logic        clk_second;

  assign left_overflow   = first_nonzero && (7'(first_leading) + 7'(first_amount) >= 7'd22);
  assign fraction        = 3'({first_mantissa, 3'b000} >> first_leading);
  assign code_value      = first_nonzero ? {first_level, fraction} : 10'd0;

  always_comb begin
    if (first_left) begin
      aligned_value = left_overflow ? SUM_FULL : 22'({6'd0, first_mantissa} << first_amount);
    end else begin
      aligned_value = 22'(first_mantissa >> first_amount);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid     <= 1'b0;
      second_saturated <= 1'b0;
    end else begin
      second_valid     <= first_valid;
      second_saturated <= first_valid && first_left && left_overflow;
    end
  end

  clock_gate u_gate_second (
    .clk       (clk),
    .enable    (first_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (clk_second)
  );

  always_ff @(posedge clk_second) begin
    if (reset) begin
      second_bank  <= 1'b0;
      second_row   <= '0;
      second_lane  <= '0;
      second_value <= '0;
      second_code  <= '0;
    end else begin
      second_bank  <= first_bank;
      second_row   <= first_row;
      second_lane  <= first_lane;
      second_value <= aligned_value;
      second_code  <= code_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Row collector
  // ---------------------------------------------------------------------------

  // Powers for one row are gathered so that one read-write pair updates up to
  // eight lanes. Slot 0 feeds the engine and is frozen in the write cycle;
  // slot 1 takes powers for the next row meanwhile. RB powers arrive in RB
  // order, so two slots keep up with one power per cycle.

  typedef enum logic [1:0] {
    ENGINE_INIT,
    ENGINE_IDLE,
    ENGINE_UPDATE,
    ENGINE_CLEAR
  } engine_state_t;

  engine_state_t engine_state;

  logic             slot0_valid;
  logic             slot0_bank;
  logic [7:0]       slot0_row;
  logic [7:0]       slot0_mask;
  logic [7:0][21:0] slot0_value;
  logic [7:0][9:0]  slot0_code;
  logic             slot1_valid;
  logic             slot1_bank;
  logic [7:0]       slot1_row;
  logic [7:0]       slot1_mask;

  logic       release_slot;
  logic       shift_slot;
  logic       hit0;
  logic       hit1;
  logic       new0;
  logic       new1;
  logic       take0;
  logic       take1;
  logic [7:0] lane_bit;

  assign lane_bit     = 8'b0000_0001 << second_lane;
  assign release_slot = engine_state == ENGINE_UPDATE;
  assign shift_slot   = release_slot && slot1_valid;

  assign hit0 = second_valid && slot0_valid && !release_slot && slot0_bank == second_bank
                && slot0_row == second_row && !slot0_mask[second_lane];
  assign hit1 = second_valid && slot1_valid && !hit0 && slot1_bank == second_bank
                && slot1_row == second_row && !slot1_mask[second_lane];
  assign new0 = second_valid && !hit0 && !hit1 && !slot0_valid;
  assign new1 = second_valid && !hit0 && !hit1 && slot0_valid && !slot1_valid;

  // incoming power lands in slot 0 or slot 1
  always_comb begin
    if (release_slot) begin
      take0 = slot1_valid ? hit1 : second_valid;
      take1 = slot1_valid && second_valid && !hit1;
    end else begin
      take0 = hit0 || new0;
      take1 = hit1 || new1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot0_valid <= 1'b0;
      slot0_bank  <= 1'b0;
      slot0_row   <= '0;
      slot0_mask  <= '0;
      slot1_valid <= 1'b0;
      slot1_bank  <= 1'b0;
      slot1_row   <= '0;
      slot1_mask  <= '0;
    end else if (release_slot) begin
      if (slot1_valid) begin
        slot0_valid <= 1'b1;
        slot0_bank  <= slot1_bank;
        slot0_row   <= slot1_row;
        slot0_mask  <= slot1_mask | (hit1 ? lane_bit : 8'h00);
        slot1_valid <= take1;
        slot1_bank  <= second_bank;
        slot1_row   <= second_row;
        slot1_mask  <= lane_bit;
      end else begin
        slot0_valid <= second_valid;
        slot0_bank  <= second_bank;
        slot0_row   <= second_row;
        slot0_mask  <= lane_bit;
      end
    end else begin
      if (hit0) begin
        slot0_mask <= slot0_mask | lane_bit;
      end else if (new0) begin
        slot0_valid <= 1'b1;
        slot0_bank  <= second_bank;
        slot0_row   <= second_row;
        slot0_mask  <= lane_bit;
      end

      if (hit1) begin
        slot1_mask <= slot1_mask | lane_bit;
      end else if (new1) begin
        slot1_valid <= 1'b1;
        slot1_bank  <= second_bank;
        slot1_row   <= second_row;
        slot1_mask  <= lane_bit;
      end
    end
  end

  // Lane contents sit on one clock gate per lane and slot, so a lane that is
  // not written needs no hold path. Reset opens every gate.
  logic [31:0] incoming;

  assign incoming = lane_reset[0] ? 32'd0 : {second_value, second_code};

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic        write0;
    logic        write1;
    logic        clk_lane0;
    logic        clk_lane1;
    logic [31:0] lane0;
    logic [31:0] lane1;

    assign write0 = take0 && second_lane == 3'(lane);
    assign write1 = take1 && second_lane == 3'(lane);

    clock_gate u_gate_lane0 (
      .clk       (clk),
      .enable    (write0 | shift_slot | lane_reset[lane / 4]),
      .scan_en   (scan_en),
      .gated_clk (clk_lane0)
    );

    clock_gate u_gate_lane1 (
      .clk       (clk),
      .enable    (write1 | lane_reset[lane / 4]),
      .scan_en   (scan_en),
      .gated_clk (clk_lane1)
    );

    always_ff @(posedge clk_lane0) begin
      lane0 <= write0 || lane_reset[lane / 4] ? incoming : lane1;
    end

    always_ff @(posedge clk_lane1) begin
      lane1 <= incoming;
    end

    assign {slot0_value[lane], slot0_code[lane]} = lane0;
  end

  // ---------------------------------------------------------------------------
  // Bank engine
  // ---------------------------------------------------------------------------

  logic       init_done;
  logic [7:0] init_row;
  logic       clear_bank;
  logic [7:0] clear_row;
  logic       update_read;
  logic       readout_read;

  assign update_read  = engine_state == ENGINE_IDLE && slot0_valid;
  assign readout_read = engine_state == ENGINE_IDLE && !slot0_valid && read_request;
  assign read_grant   = readout_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_state   <= ENGINE_INIT;
      init_row       <= '0;
      init_done      <= 1'b0;
      clear_bank     <= 1'b0;
      clear_row      <= '0;
    end else begin
      if (readout_read) begin
        clear_bank <= read_bank;
        clear_row  <= read_row;
      end

      case (engine_state)
        ENGINE_INIT: begin
          init_row <= init_row + 8'd1;
          if (init_row == 8'd255) begin
            init_done    <= 1'b1;
            engine_state <= ENGINE_IDLE;
          end
        end

        ENGINE_IDLE: begin
          if (update_read) begin
            engine_state <= ENGINE_UPDATE;
          end else if (readout_read && read_clear) begin
            engine_state <= ENGINE_CLEAR;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  assign ready = init_done;

  // access of the cycle
  logic       access_enable;
  logic       access_write;
  logic       access_bank;
  logic [7:0] access_row;

  always_comb begin
    access_enable = 1'b0;
    access_write  = 1'b0;
    access_bank   = 1'b0;
    access_row    = init_row;
    case (engine_state)
      ENGINE_INIT: begin
        access_enable = 1'b1;
        access_write  = 1'b1;
      end

      ENGINE_IDLE: begin
        access_enable = update_read || readout_read;
        access_bank   = slot0_valid ? slot0_bank : read_bank;
        access_row    = slot0_valid ? slot0_row : read_row;
      end

      ENGINE_UPDATE: begin
        access_enable = 1'b1;
        access_write  = 1'b1;
        access_bank   = slot0_bank;
        access_row    = slot0_row;
      end

      default: begin
        access_enable = 1'b1;
        access_write  = 1'b1;
        access_bank   = clear_bank;
        access_row    = clear_row;
      end
    endcase
  end

  // init writes both banks at once
  assign bank0_ce   = access_enable && (engine_state == ENGINE_INIT || !access_bank);
  assign bank0_we   = access_write && (engine_state == ENGINE_INIT || !access_bank);
  assign bank0_addr = access_row;
  assign bank1_ce   = access_enable && (engine_state == ENGINE_INIT || access_bank);
  assign bank1_we   = access_write && (engine_state == ENGINE_INIT || access_bank);
  assign bank1_addr = access_row;

  // ---------------------------------------------------------------------------
  // Update cycle
  // ---------------------------------------------------------------------------

  // The bank select, the write of an update and the readout capture each
  // have one flop per lane, 32 loads apiece, set in the read cycle. The lane
  // mask is applied to the addend from slot 0, which holds still in the write
  // cycle. A lane that takes no power adds 0 and keeps its code, so the read
  // data meets only the add, the compare and the zeroing of init and clear.

  logic [7:0]       select_bank;
  logic [7:0]       write_update;
  logic [7:0]       read_bank0;
  logic [7:0]       read_bank1;
  logic [7:0][21:0] addend;
  logic [7:0][9:0]  addend_code;
  logic [255:0]     merged;
  logic [7:0]       clipped;

  always_ff @(posedge clk) begin
    if (reset) begin
      select_bank  <= '0;
      write_update <= '0;
      read_bank0   <= '0;
      read_bank1   <= '0;
    end else begin
      if (update_read) begin
        select_bank <= {8{slot0_bank}};
      end
      write_update <= {8{update_read}};
      read_bank0   <= {8{readout_read && !read_bank}};
      read_bank1   <= {8{readout_read && read_bank}};
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      addend[lane]      = slot0_mask[lane] ? slot0_value[lane] : 22'd0;
      addend_code[lane] = slot0_mask[lane] ? slot0_code[lane] : 10'd0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [31:0] old_entry;
      logic [22:0] total;
      logic [21:0] new_sum;
      logic [9:0]  new_code;

      old_entry = select_bank[lane] ? bank1_rd[32 * lane +: 32] : bank0_rd[32 * lane +: 32];
      total     = {1'b0, old_entry[31:10]} + {1'b0, addend[lane]};
      new_sum   = total[22] ? SUM_FULL : total[21:0];
      new_code  = addend_code[lane] > old_entry[9:0] ? addend_code[lane] : old_entry[9:0];

      merged[32 * lane +: 32] = write_update[lane] ? {new_sum, new_code} : 32'd0;
      clipped[lane]           = write_update[lane] && total[22];
    end
  end

  assign bank0_wd = merged;
  assign bank1_wd = merged;

  // ---------------------------------------------------------------------------
  // Saturation and readout data
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      saturation <= 1'b0;
    end else begin
      saturation <= (saturation && !saturation_clear) || second_saturated
                    || clipped != 8'h00;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      read_data[32 * lane +: 32] = (bank0_rd[32 * lane +: 32] & {32{read_bank0[lane]}})
                                 | (bank1_rd[32 * lane +: 32] & {32{read_bank1[lane]}});
    end
  end

endmodule
