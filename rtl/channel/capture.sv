// =============================================================================
// capture.sv : symbol window capture, taper fold and timing tracker
// =============================================================================
module capture #(
  parameter int HYPOTHESES = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [31:0] sample_iq,
  input  logic [31:0] sample_count,
  input  logic        sample_reset,

  input  logic        run,
  input  logic [7:0]  taper_length,
  input  logic [4:0]  quality,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  loss_count,

  input  logic        start_valid,
  input  logic [31:0] start_count,

  input  logic [1:0]  half_free,
  input  logic        gate_known,
  input  logic        gate_enable,

  output logic        win_open,
  output logic        win_half,
  output logic [31:0] win_start,
  output logic [5:0]  win_symbol,
  output logic        win_close,
  output logic        win_close_half,
  output logic [15:0] win_max,
  output logic        win_overrun,

  output logic [3:0]  ring_ce,
  output logic        ring_we,
  output logic [7:0]  ring_addr,
  output logic [63:0] ring_wd,
  input  logic [63:0] ring_rd,

  output logic        locked,
  output logic [7:0]  last_error,
  output logic        placed
);

  // ---------------------------------------------------------------------------
  // Local reset
  // ---------------------------------------------------------------------------
  // A sample reset clears windows, placement and tracker like a core reset.
  logic clear;

  assign clear = reset | sample_reset;

  // bit 0 of the effective taper length is always 0
  logic unused_taper_bit;

  assign unused_taper_bit = taper_length[0];

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------
  function automatic logic [3:0] bank_select(input logic half, input logic [8:0] word);
    logic [1:0] bank;
    bank = {half, ^word};
    return 4'b0001 << bank;
  endfunction

  function automatic logic [15:0] absolute(input logic [15:0] value);
    return value[15] ? (16'd0 - value) : value;
  endfunction

  // three compares side by side instead of two in a row
  function automatic logic [15:0] largest(input logic [15:0] held,
                                          input logic [15:0] first,
                                          input logic [15:0] second);
    logic first_over_held;
    logic second_over_held;
    logic second_over_first;
    first_over_held   = first > held;
    second_over_held  = second > held;
    second_over_first = second > first;
    if (second_over_first) begin
      return second_over_held ? second : held;
    end else begin
      return first_over_held ? first : held;
    end
  endfunction

  // y = (w * (h - t) + 32768 * t + 16384) >>> 15, which always fits 16 bits
  function automatic logic [15:0] fold_round(input logic [33:0] weighted,
                                             input logic [15:0] tail);
    return 16'((weighted + {{3{tail[15]}}, tail, 15'h4000}) >> 15);
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  // Windows form two chains of alternate windows, because window k places
  // window k + 2. Each chain has one plan (its next window) and one event
  // (its last finished window, waiting for the tracker). A started window
  // takes one of two slots, whichever is free.

  // plans
  logic [1:0]  plan_valid;
  logic [31:0] plan_start   [2];
  logic [31:0] plan_nominal [2];
  logic [5:0]  plan_symbol  [2];

  // events
  logic [1:0]  event_pending;
  logic [1:0]  event_measured;
  logic [1:0]  event_gate;
  logic [1:0]  event_succeed;
  logic [31:0] event_start   [2];
  logic [31:0] event_nominal [2];
  logic [5:0]  event_symbol  [2];

  // slots
  logic [1:0]  slot_busy;
  logic [1:0]  slot_chain;
  logic [1:0]  slot_ghost;
  logic [1:0]  slot_succeed;
  logic [1:0]  slot_closing;
  logic [1:0]  slot_half;
  logic [1:0]  slot_gate_known;
  logic [1:0]  slot_gate_enable;
  logic [6:0]  slot_half_taper [2];
  logic [10:0] slot_index      [2];
  logic [31:0] slot_start      [2];
  logic [31:0] slot_nominal    [2];
  logic [5:0]  slot_symbol     [2];
  logic [31:0] slot_low        [2];
  logic [15:0] slot_max        [2];
  logic [1:0]  slot_take;
  logic [1:0]  slot_last;
  logic [1:0]  slot_tail;
  logic [1:0]  slot_body;
  logic [1:0]  report;

  // newest windows and the half of the next one
  logic        newest_chain;
  logic        newest_open;
  logic        next_half;

  // sample arrival and start
  logic [31:0] distance [2];
  logic [1:0]  reached;
  logic [1:0]  exact;
  logic        arrive_valid;
  logic [31:0] arrive_sample;
  logic [1:0]  arrive_reached;
  logic [1:0]  arrive_exact;
  logic [31:0] last_count;
  logic        count_seen;
  logic        process_valid;
  logic [31:0] process_sample;
  logic [1:0]  begin_window;
  logic        begin_any;
  logic        begin_chain;
  logic        begin_exact;
  logic        begin_slot;
  logic        slot_free;
  logic        other_head;
  logic        capture_ok;
  logic        open_any;

  // gate decision
  logic        gate_known_held;
  logic        gate_rise;

  // placement
  logic        start_pending;
  logic        start_known;
  logic [31:0] start_held;
  logic        run_held;
  logic        placer_start;
  logic        placer_busy;
  logic        placer_valid;
  logic        placer_second;
  logic [31:0] placer_window;
  logic [5:0]  placer_symbol;
  logic        placement_chain;

  // tail samples and head reads
  logic [1:0]  tail_take;
  logic        tail_any;
  logic        tail_from;
  logic        tail_slot;
  logic [6:0]  tail_half_taper;
  logic        lane_clear;
  logic [31:0] tail_even;
  logic [31:0] tail_odd;
  logic        even_wait;
  logic        odd_wait;
  logic [5:0]  even_pair;
  logic [5:0]  odd_pair;
  logic        read_request;
  logic [5:0]  read_pair;
  logic [1:0]  read_flight;
  logic        head_ready;
  logic [5:0]  head_pair;
  logic [63:0] head_word;

  // fold jobs and taper weight
  logic        even_ready;
  logic        odd_ready;
  logic        job_load;
  logic        job_busy;
  logic [2:0]  job_step;
  logic [15:0] job_head_real;
  logic [15:0] job_head_imag;
  logic [15:0] job_tail_real;
  logic [15:0] job_tail_imag;
  logic [6:0]  job_index;
  logic        job_last;
  logic [17:0] scale;
  logic [17:0] scale_held;
  logic [24:0] taper_position;
  logic [7:0]  taper_index;
  logic [15:0] weight;
  logic [15:0] weight_held;

  // multiplier
  logic [16:0] add_first;
  logic [16:0] add_second;
  logic        add_subtract;
  logic [16:0] add_result;
  logic [16:0] operand_a;
  logic [16:0] operand_b;
  logic [16:0] multiply_a;
  logic [16:0] multiply_b;
  logic [33:0] product;
  logic [2:0]  tag_valid;
  logic [2:0]  tag_step [3];

  // products and fold results
  logic [33:0] collect_k1;
  logic [32:0] collect_real;
  logic [24:0] collect_imag;
  logic [33:0] collect_energy;
  logic [24:0] rounded_real;
  logic [24:0] rounded_energy;
  logic [15:0] collect_tail_real;
  logic [15:0] collect_tail_imag;
  logic [6:0]  collect_index;
  logic        collect_last;
  logic        result_valid;
  logic [6:0]  result_index;
  logic        result_last;
  logic [24:0] result_real;
  logic [24:0] result_imag;
  logic [24:0] result_energy;
  logic [15:0] result_fold_real;
  logic [15:0] result_fold_imag;
  logic [31:0] fold_even;

  // block maximum
  logic [1:0]  body_valid;
  logic [15:0] body_real [2];
  logic [15:0] body_imag [2];
  logic        fold_valid;
  logic [15:0] fold_real;
  logic [15:0] fold_imag;

  // ring port
  logic [1:0]  pair_request;
  logic [8:0]  pair_word [2];
  logic        write_request;
  logic [5:0]  write_word;
  logic        write_last;
  logic        grant_write;
  logic        grant_read;
  logic [1:0]  grant_pair;

  // close
  logic        close_step;
  logic        close_wait;
  logic        close_now;
  logic        close_chain;

  // tracker
  logic        tracker_event;
  logic        tracker_chain;
  logic        tracker_taken;
  logic        tracker_plan;
  logic        tracker_plan_chain;
  logic [31:0] tracker_plan_start;
  logic [31:0] tracker_plan_nominal;
  logic [5:0]  tracker_plan_symbol;

  // ---------------------------------------------------------------------------
  // Sample arrival and start match
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      distance[c] = sample_count - plan_start[c];
      reached[c]  = plan_valid[c] & ~distance[c][31];
      exact[c]    = (sample_count == plan_start[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      arrive_valid   <= 1'b0;
      arrive_sample  <= '0;
      arrive_reached <= '0;
      arrive_exact   <= '0;
      last_count     <= '0;
      count_seen     <= 1'b0;
      process_valid  <= 1'b0;
      process_sample <= '0;
    end else begin
      arrive_valid   <= sample_valid;
      arrive_reached <= sample_valid ? reached : 2'b00;
      arrive_exact   <= exact;
      if (sample_valid) begin
        arrive_sample <= sample_iq;
        last_count    <= sample_count;
        count_seen    <= 1'b1;
      end
      process_valid  <= arrive_valid;
      process_sample <= arrive_sample;
    end
  end

  // ---------------------------------------------------------------------------
  // Window start decision
  // ---------------------------------------------------------------------------
  // A window starts from its plan on the sample at its start count and takes
  // a free slot. It is opened when the ring half is free, run is set and the
  // other slot is not still in its head. Otherwise it runs as a ghost that
  // only counts samples, so that its successor is placed when it would have
  // closed. With both slots busy, which only a new start count can cause, the
  // window coasts at once.
  always_comb begin
    begin_window[0] = arrive_reached[0] & plan_valid[0];
    begin_window[1] = arrive_reached[1] & plan_valid[1] & ~begin_window[0];
    begin_any       = |begin_window;
    begin_chain     = begin_window[1];
    begin_exact     = arrive_exact[begin_chain];
    slot_free       = ~&slot_busy;
    begin_slot      = slot_busy[0];
    other_head      = slot_busy[~begin_slot] & ~slot_ghost[~begin_slot]
                    & (slot_index[~begin_slot] < {3'b000, slot_half_taper[~begin_slot], 1'b0});
    capture_ok      = run & begin_exact & half_free[next_half] & slot_free & ~other_head;
    open_any        = begin_any & capture_ok;
  end

  // ---------------------------------------------------------------------------
  // Slot phases
  // ---------------------------------------------------------------------------
  // A window left behind by a new start count reports to the tracker only
  // while its chain has no event waiting, so that it never displaces the
  // coast of a placed window that found both slots busy.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_take[slot] = process_valid & slot_busy[slot] & ~slot_closing[slot];
      slot_last[slot] = (slot_index[slot] == 11'd1023 + {3'b000, slot_half_taper[slot], 1'b0});
      slot_tail[slot] = slot_index[slot][10];
      slot_body[slot] = ~slot_index[slot][10]
                      & (slot_index[slot] >= {3'b000, slot_half_taper[slot], 1'b0});
      report[slot]    = slot_succeed[slot] | ~event_pending[slot_chain[slot]];
      tail_take[slot] = slot_take[slot] & ~slot_ghost[slot] & slot_tail[slot];
    end
    tail_any  = |tail_take;
    tail_from = tail_take[1];
  end

  // ---------------------------------------------------------------------------
  // Placement from a start count
  // ---------------------------------------------------------------------------
  window_placer u_window_placer (
    .clk          (clk),
    .reset        (clear),
    .start        (placer_start),
    .period_count (start_held),
    .last_count   (last_count),
    .count_seen   (count_seen),
    .half_taper   (taper_length[7:1]),
    .busy         (placer_busy),
    .place_valid  (placer_valid),
    .place_second (placer_second),
    .place_start  (placer_window),
    .place_symbol (placer_symbol)
  );

  // When run rises again the windows are placed from the last start count.
  // The placement pulse is a register because it also clears the plans,
  // the events and the tracker.
  always_ff @(posedge clk) begin
    if (clear) begin
      start_pending <= 1'b0;
      start_known   <= 1'b0;
      start_held    <= '0;
      run_held      <= 1'b0;
      placer_start  <= 1'b0;
      placed        <= 1'b0;
    end else begin
      run_held     <= run;
      placer_start <= start_pending & run & ~placer_busy & ~placer_start;
      if (start_valid) begin
        start_pending <= 1'b1;
        start_known   <= 1'b1;
        start_held    <= start_count;
      end else if (run & ~run_held & start_known) begin
        start_pending <= 1'b1;
      end else if (placer_start) begin
        start_pending <= 1'b0;
      end
      if (placer_valid) begin
        placed <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Plans
  // ---------------------------------------------------------------------------
  // A placement withdraws every plan and the successors of running windows.
  // The first placed window goes to the chain that did not start the newest
  // window, so that the two chains keep alternating.
  assign placement_chain = placer_second ? newest_chain : ~newest_chain;

  always_ff @(posedge clk) begin
    if (clear) begin
      plan_valid <= '0;
      for (int c = 0; c < 2; c++) begin
        plan_start[c]   <= '0;
        plan_nominal[c] <= '0;
        plan_symbol[c]  <= '0;
      end
    end else if (placer_start) begin
      plan_valid <= '0;
    end else if (placer_valid) begin
      plan_valid[placement_chain]   <= 1'b1;
      plan_start[placement_chain]   <= placer_window;
      plan_nominal[placement_chain] <= placer_window;
      plan_symbol[placement_chain]  <= placer_symbol;
    end else begin
      if (begin_any) begin
        plan_valid[begin_chain] <= 1'b0;
      end
      if (tracker_plan) begin
        plan_valid[tracker_plan_chain]   <= 1'b1;
        plan_start[tracker_plan_chain]   <= tracker_plan_start;
        plan_nominal[tracker_plan_chain] <= tracker_plan_nominal;
        plan_symbol[tracker_plan_chain]  <= tracker_plan_symbol;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slots, events and window reports
  // ---------------------------------------------------------------------------
  // the newest opened window's slot holds these from win_open on
  assign win_half   = slot_half[newest_open];
  assign win_start  = slot_start[newest_open];
  assign win_symbol = slot_symbol[newest_open];

  // The gate decision is taken on a rising gate_known, so that a level left
  // over from the previous window is not mistaken for the new one's.
  assign gate_rise   = gate_known & ~gate_known_held;
  assign close_chain = slot_chain[tail_slot];

  always_ff @(posedge clk) begin
    if (clear) begin
      slot_busy        <= '0;
      slot_chain       <= '0;
      slot_ghost       <= '0;
      slot_succeed     <= '0;
      slot_closing     <= '0;
      slot_half        <= '0;
      slot_gate_known  <= '0;
      slot_gate_enable <= '0;
      event_pending    <= '0;
      event_measured   <= '0;
      event_gate       <= '0;
      event_succeed    <= '0;
      pair_request     <= '0;
      body_valid       <= '0;
      for (int i = 0; i < 2; i++) begin
        slot_half_taper[i] <= '0;
        slot_index[i]      <= '0;
        slot_start[i]      <= '0;
        slot_nominal[i]    <= '0;
        slot_symbol[i]     <= '0;
        slot_low[i]        <= '0;
        slot_max[i]        <= '0;
        event_start[i]     <= '0;
        event_nominal[i]   <= '0;
        event_symbol[i]    <= '0;
        pair_word[i]       <= '0;
        body_real[i]       <= '0;
        body_imag[i]       <= '0;
      end
      newest_chain     <= 1'b1;
      newest_open      <= 1'b0;
      next_half        <= 1'b0;
      gate_known_held  <= 1'b0;
      win_open         <= 1'b0;
      win_overrun      <= 1'b0;
      win_close        <= 1'b0;
      win_close_half   <= 1'b0;
      win_max          <= '0;
    end else begin
      win_open        <= 1'b0;
      win_overrun     <= 1'b0;
      win_close       <= 1'b0;
      body_valid      <= '0;
      gate_known_held <= gate_known;

      // gate decision
      if (gate_rise) begin
        slot_gate_known[newest_open]  <= 1'b1;
        slot_gate_enable[newest_open] <= gate_enable;
      end

      // window start
      if (begin_any) begin
        newest_chain <= begin_chain;
        if (slot_free) begin
          slot_busy[begin_slot]        <= 1'b1;
          slot_chain[begin_slot]       <= begin_chain;
          slot_ghost[begin_slot]       <= ~capture_ok;
          slot_succeed[begin_slot]     <= 1'b1;
          slot_closing[begin_slot]     <= 1'b0;
          slot_half[begin_slot]        <= next_half;
          slot_gate_known[begin_slot]  <= 1'b0;
          slot_gate_enable[begin_slot] <= 1'b0;
          slot_half_taper[begin_slot]  <= taper_length[7:1];
          slot_index[begin_slot]       <= '0;
          slot_start[begin_slot]       <= plan_start[begin_chain];
          slot_nominal[begin_slot]     <= plan_nominal[begin_chain];
          slot_symbol[begin_slot]      <= plan_symbol[begin_chain];
          slot_max[begin_slot]         <= '0;
        end else begin
          event_pending[begin_chain]  <= 1'b1;
          event_measured[begin_chain] <= 1'b0;
          event_gate[begin_chain]     <= 1'b0;
          event_succeed[begin_chain]  <= 1'b1;
          event_start[begin_chain]    <= plan_start[begin_chain];
          event_nominal[begin_chain]  <= plan_nominal[begin_chain];
          event_symbol[begin_chain]   <= plan_symbol[begin_chain];
        end
        if (run & begin_exact & ~capture_ok) begin
          win_overrun <= 1'b1;
        end
      end

      if (open_any) begin
        next_half   <= ~next_half;
        newest_open <= begin_slot;
        win_open    <= 1'b1;
      end

      for (int slot = 0; slot < 2; slot++) begin
        if (grant_pair[slot]) begin
          pair_request[slot] <= 1'b0;
        end

        // samples into the slot
        if (slot_take[slot]) begin
          slot_index[slot] <= slot_index[slot] + 11'd1;
          if (slot_ghost[slot]) begin
            if (slot_last[slot]) begin
              slot_busy[slot] <= 1'b0;
              if (report[slot]) begin
                event_pending[slot_chain[slot]]  <= 1'b1;
                event_measured[slot_chain[slot]] <= 1'b0;
                event_gate[slot_chain[slot]]     <= 1'b0;
                event_succeed[slot_chain[slot]]  <= slot_succeed[slot];
                event_start[slot_chain[slot]]    <= slot_start[slot];
                event_nominal[slot_chain[slot]]  <= slot_nominal[slot];
                event_symbol[slot_chain[slot]]   <= slot_symbol[slot];
              end
            end
          end else if (!slot_tail[slot]) begin
            if (!slot_index[slot][0]) begin
              slot_low[slot] <= process_sample;
            end else begin
              pair_request[slot] <= 1'b1;
              pair_word[slot]    <= slot_index[slot][9:1];
            end
            if (slot_body[slot]) begin
              body_valid[slot] <= 1'b1;
              body_real[slot]  <= absolute(process_sample[31:16]);
              body_imag[slot]  <= absolute(process_sample[15:0]);
            end
          end else if (slot_last[slot]) begin
            slot_closing[slot] <= 1'b1;
          end
        end

        // block maximum
        if (body_valid[slot]) begin
          slot_max[slot] <= largest(slot_max[slot], body_real[slot], body_imag[slot]);
        end
        if (fold_valid && tail_slot == slot[0]) begin
          slot_max[slot] <= largest(slot_max[slot], fold_real, fold_imag);
        end
      end

      if (tracker_taken) begin
        event_pending[tracker_chain] <= 1'b0;
      end

      // close after the last fold write
      if (close_now) begin
        slot_busy[tail_slot]    <= 1'b0;
        slot_closing[tail_slot] <= 1'b0;
        win_close               <= 1'b1;
        win_close_half          <= slot_half[tail_slot];
        win_max                 <= slot_max[tail_slot];
        if (report[tail_slot]) begin
          event_pending[close_chain]  <= 1'b1;
          event_measured[close_chain] <= 1'b1;
          event_gate[close_chain]     <= slot_gate_known[tail_slot] & slot_gate_enable[tail_slot];
          event_succeed[close_chain]  <= slot_succeed[tail_slot];
          event_start[close_chain]    <= slot_start[tail_slot];
          event_nominal[close_chain]  <= slot_nominal[tail_slot];
          event_symbol[close_chain]   <= slot_symbol[tail_slot];
        end
      end

      // placement
      if (placer_start) begin
        slot_succeed  <= '0;
        event_pending <= '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tail samples, head reads and fold jobs
  // ---------------------------------------------------------------------------
  // Each tail sample pair reads its head word once. The even job waits for
  // that word, and the next read waits until the odd job has taken it.
  assign even_ready = even_wait & head_ready & (head_pair == even_pair);
  assign odd_ready  = odd_wait & head_ready & (head_pair == odd_pair) & ~even_wait;
  assign job_load   = (~job_busy | (job_step == 3'd6)) & (even_ready | odd_ready);

  taper_scale u_taper_scale (
    .half_taper (tail_half_taper),
    .scale      (scale)
  );

  taper_rom u_taper_rom (
    .index  (taper_index),
    .weight (weight)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      tail_slot       <= 1'b0;
      tail_half_taper <= 7'd48;
      lane_clear      <= 1'b0;
      tail_even       <= '0;
      tail_odd        <= '0;
      even_wait       <= 1'b0;
      odd_wait        <= 1'b0;
      even_pair       <= '0;
      odd_pair        <= '0;
      read_request    <= 1'b0;
      read_pair       <= '0;
      read_flight     <= '0;
      head_ready      <= 1'b0;
      head_pair       <= '0;
      head_word       <= '0;
      job_busy        <= 1'b0;
      job_step        <= '0;
      job_head_real   <= '0;
      job_head_imag   <= '0;
      job_tail_real   <= '0;
      job_tail_imag   <= '0;
      job_index       <= '0;
      job_last        <= 1'b0;
      scale_held      <= '0;
      taper_position  <= '0;
      taper_index     <= '0;
      weight_held     <= '0;
    end else begin
      lane_clear  <= 1'b0;
      scale_held  <= scale;
      taper_index <= taper_position[24:17];
      weight_held <= weight;

      // tail samples
      if (tail_any) begin
        if (!slot_index[tail_from][0]) begin
          tail_even    <= process_sample;
          even_wait    <= 1'b1;
          even_pair    <= slot_index[tail_from][6:1];
          read_request <= 1'b1;
          read_pair    <= slot_index[tail_from][6:1];
          if (slot_index[tail_from][6:0] == 7'd0) begin
            tail_slot       <= tail_from;
            tail_half_taper <= slot_half_taper[tail_from];
            lane_clear      <= 1'b1;
          end
        end else begin
          tail_odd <= process_sample;
          odd_wait <= 1'b1;
          odd_pair <= slot_index[tail_from][6:1];
        end
      end

      // head word, valid two cycles after the grant
      read_flight <= {read_flight[0], grant_read};
      if (grant_read) begin
        read_request <= 1'b0;
      end
      if (read_flight[1]) begin
        head_ready <= 1'b1;
        head_pair  <= read_pair;
        head_word  <= ring_rd;
      end

      // job load
      if (job_load) begin
        if (even_ready) begin
          job_head_real <= head_word[31:16];
          job_head_imag <= head_word[15:0];
          job_tail_real <= tail_even[31:16];
          job_tail_imag <= tail_even[15:0];
          job_index     <= {even_pair, 1'b0};
          job_last      <= 1'b0;
          even_wait     <= 1'b0;
        end else begin
          job_head_real <= head_word[63:48];
          job_head_imag <= head_word[47:32];
          job_tail_real <= tail_odd[31:16];
          job_tail_imag <= tail_odd[15:0];
          job_index     <= {odd_pair, 1'b1};
          job_last      <= (odd_pair == 6'(tail_half_taper - 7'd1));
          odd_wait      <= 1'b0;
          head_ready    <= 1'b0;
        end
        // (2n + 1) * S_T, stepped by 2 * S_T from one job to the next
        taper_position <= (even_ready && even_pair == 6'd0)
                        ? {7'd0, scale_held}
                        : taper_position + {6'd0, scale_held, 1'b0};
      end

      // job steps
      if (job_load) begin
        job_busy <= 1'b1;
        job_step <= '0;
      end else if (job_busy) begin
        if (job_step == 3'd6) begin
          job_busy <= 1'b0;
          job_step <= '0;
        end else begin
          job_step <= job_step + 3'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Multiplier schedule
  // ---------------------------------------------------------------------------
  // Seven products per head and tail sample, in this order:
  //   0  k1 = h_re * (t_re + t_im)      3  (h_re - t_re)^2
  //   1  k3 = t_im * (h_re - h_im)      4  (h_im - t_im)^2
  //   2  k2 = t_re * (h_re + h_im)      5  w * (h_re - t_re)
  //                                     6  w * (h_im - t_im)
  // c_re = k1 - k3 and c_im = k1 - k2 give the lag product with three
  // multiplies, and |h|^2 + |t|^2 = |h - t|^2 + 2 c_re saves two squares.
  always_comb begin
    add_first    = {job_head_real[15], job_head_real};
    add_second   = {job_tail_real[15], job_tail_real};
    add_subtract = 1'b1;
    case (job_step)
      3'd0: begin
        add_first    = {job_tail_real[15], job_tail_real};
        add_second   = {job_tail_imag[15], job_tail_imag};
        add_subtract = 1'b0;
      end
      3'd1: begin
        add_second   = {job_head_imag[15], job_head_imag};
      end
      3'd2: begin
        add_second   = {job_head_imag[15], job_head_imag};
        add_subtract = 1'b0;
      end
      3'd4, 3'd6: begin
        add_first    = {job_head_imag[15], job_head_imag};
        add_second   = {job_tail_imag[15], job_tail_imag};
      end
      default: begin
      end
    endcase
    add_result = add_subtract ? (add_first - add_second) : (add_first + add_second);

    operand_b = add_result;
    case (job_step)
      3'd0:       operand_a = {job_head_real[15], job_head_real};
      3'd1:       operand_a = {job_tail_imag[15], job_tail_imag};
      3'd2:       operand_a = {job_tail_real[15], job_tail_real};
      3'd3, 3'd4: operand_a = add_result;
      default:    operand_a = {1'b0, weight_held};
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      multiply_a <= '0;
      multiply_b <= '0;
      tag_valid  <= '0;
      for (int i = 0; i < 3; i++) begin
        tag_step[i] <= '0;
      end
    end else begin
      multiply_a  <= operand_a;
      multiply_b  <= operand_b;
      tag_valid   <= {tag_valid[1:0], job_busy};
      tag_step[0] <= job_step;
      tag_step[1] <= tag_step[0];
      tag_step[2] <= tag_step[1];
    end
  end

  multiplier u_multiplier (
    .clk          (clk),
    .reset        (clear),
    .multiplicand (multiply_a),
    .factor       (multiply_b),
    .product      (product)
  );

  // ---------------------------------------------------------------------------
  // Product collection
  // ---------------------------------------------------------------------------
  // The job's tail sample and index are copied with the first product,
  // before the next job can replace them.
  // products and energies are rounded, not floored, so that low-level noise
  // leaves no bias for the quality test to mistake for correlation
  assign rounded_real   = 25'((collect_real + 33'd128) >> 8);
  assign rounded_energy = 25'((collect_energy + 34'd128) >> 8);

  always_ff @(posedge clk) begin
    if (clear) begin
      collect_k1        <= '0;
      collect_real      <= '0;
      collect_imag      <= '0;
      collect_energy    <= '0;
      collect_tail_real <= '0;
      collect_tail_imag <= '0;
      collect_index     <= '0;
      collect_last      <= 1'b0;
      result_valid      <= 1'b0;
      result_index      <= '0;
      result_last       <= 1'b0;
      result_real       <= '0;
      result_imag       <= '0;
      result_energy     <= '0;
      result_fold_real  <= '0;
      result_fold_imag  <= '0;
    end else begin
      result_valid <= 1'b0;
      if (tag_valid[2]) begin
        case (tag_step[2])
          3'd0: begin
            collect_k1        <= product;
            collect_tail_real <= job_tail_real;
            collect_tail_imag <= job_tail_imag;
            collect_index     <= job_index;
            collect_last      <= job_last;
          end
          3'd1: collect_real     <= 33'(collect_k1 - product);
          3'd2: collect_imag     <= 25'((collect_k1 - product + 34'd128) >> 8);
          3'd3: collect_energy   <= product + {collect_real, 1'b0};
          3'd4: collect_energy   <= collect_energy + product;
          3'd5: result_fold_real <= fold_round(product, collect_tail_real);
          default: begin
            result_fold_imag <= fold_round(product, collect_tail_imag);
            result_valid     <= 1'b1;
            result_index     <= collect_index;
            result_last      <= collect_last;
            result_real      <= rounded_real;
            result_imag      <= collect_imag;
            result_energy    <= rounded_energy;
          end
        endcase
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Fold results and close
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (clear) begin
      fold_even     <= '0;
      fold_valid    <= 1'b0;
      fold_real     <= '0;
      fold_imag     <= '0;
      write_request <= 1'b0;
      write_word    <= '0;
      write_last    <= 1'b0;
      close_step    <= 1'b0;
      close_wait    <= 1'b0;
      close_now     <= 1'b0;
    end else begin
      fold_valid <= result_valid;
      if (result_valid) begin
        fold_real <= absolute(result_fold_real);
        fold_imag <= absolute(result_fold_imag);
        if (!result_index[0]) begin
          fold_even <= {result_fold_real, result_fold_imag};
        end else begin
          write_request <= 1'b1;
          write_word    <= result_index[6:1];
          write_last    <= result_last;
        end
      end else if (grant_write) begin
        write_request <= 1'b0;
      end

      // The close waits two cycles after the last write, so that the write
      // is done and the block maximum holds the last fold result.
      close_step <= grant_write & write_last;
      close_wait <= close_step;
      close_now  <= close_wait;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring port
  // ---------------------------------------------------------------------------
  // Write data is taken from the sample and fold registers at the grant.
  // They hold for at least seven cycles, and no request waits more than three.
  assign grant_write   = write_request;
  assign grant_read    = ~grant_write & read_request & ~head_ready & ~(|read_flight);
  assign grant_pair[0] = ~grant_write & ~grant_read & pair_request[0];
  assign grant_pair[1] = ~grant_write & ~grant_read & ~pair_request[0] & pair_request[1];

  always_ff @(posedge clk) begin
    if (clear) begin
      ring_ce   <= '0;
      ring_we   <= 1'b0;
      ring_addr <= '0;
      ring_wd   <= '0;
    end else begin
      ring_ce <= '0;
      ring_we <= 1'b0;
      if (grant_write) begin
        ring_ce   <= bank_select(slot_half[tail_slot], {3'b000, write_word});
        ring_we   <= 1'b1;
        ring_addr <= {2'b00, write_word};
        ring_wd   <= {result_fold_real, result_fold_imag, fold_even};
      end else if (grant_read) begin
        ring_ce   <= bank_select(slot_half[tail_slot], {3'b000, read_pair});
        ring_addr <= {2'b00, read_pair};
      end else if (grant_pair[0]) begin
        ring_ce   <= bank_select(slot_half[0], pair_word[0]);
        ring_we   <= 1'b1;
        ring_addr <= pair_word[0][7:0];
        ring_wd   <= {process_sample, slot_low[0]};
      end else if (grant_pair[1]) begin
        ring_ce   <= bank_select(slot_half[1], pair_word[1]);
        ring_we   <= 1'b1;
        ring_addr <= pair_word[1][7:0];
        ring_wd   <= {process_sample, slot_low[1]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker
  // ---------------------------------------------------------------------------
  assign tracker_event = |event_pending;
  assign tracker_chain = ~event_pending[0];

  tracker #(
    .HYPOTHESES (HYPOTHESES)
  ) u_tracker (
    .clk             (clk),
    .reset           (clear),
    .scan_en         (scan_en),
    .flush           (placer_start),
    .quality         (quality),
    .lock_count      (lock_count),
    .loss_count      (loss_count),
    .lane_clear      (lane_clear),
    .lane_half_taper (tail_half_taper),
    .product_valid   (result_valid),
    .product_index   (result_index),
    .product_real    (result_real),
    .product_imag    (result_imag),
    .product_energy  (result_energy),
    .event_valid     (tracker_event),
    .event_taken     (tracker_taken),
    .event_measured  (event_measured[tracker_chain]),
    .event_gate      (event_gate[tracker_chain]),
    .event_succeed   (event_succeed[tracker_chain]),
    .event_chain     (tracker_chain),
    .event_start     (event_start[tracker_chain]),
    .event_nominal   (event_nominal[tracker_chain]),
    .event_symbol    (event_symbol[tracker_chain]),
    .plan_valid      (tracker_plan),
    .plan_chain      (tracker_plan_chain),
    .plan_start      (tracker_plan_start),
    .plan_nominal    (tracker_plan_nominal),
    .plan_symbol     (tracker_plan_symbol),
    .locked          (locked),
    .last_error      (last_error)
  );

endmodule
