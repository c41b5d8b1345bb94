module pcu_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,

  input  logic        slot_valid,
  input  logic [1:0]  slot_channel,
  input  logic [15:0] slot_index,
  input  logic [11:0] slot_i,
  input  logic [11:0] slot_q,

  input  logic        cfg_detect,
  input  logic [15:0] cfg_threshold,

  output logic        y_valid,
  output logic [1:0]  y_channel,
  output logic [15:0] y_value,
  output logic [7:0]  y_index,

  output logic        peak_valid,
  output logic [1:0]  peak_channel,
  output logic [7:0]  peak_q,
  output logic [15:0] peak_y,
  output logic [2:0]  peak_history,

  input  logic        label_valid,
  input  logic [1:0]  label_channel,
  input  logic [1:0]  label_value,

  output logic        det_valid,
  output logic [1:0]  det_channel,
  output logic [15:0] det_p,
  output logic [1:0]  det_label,

  // the slot's output sample (slot_index - 1024) lies in its channel's crowd window, two cycles
  // after the slot
  output logic        crowd_blank
);

  localparam logic [4:0]  DEAD_TIME = 5'd21;
  localparam logic [7:0]  FIRST_PEAK = 8'd32;
  localparam logic [15:0] PEAK_OFFSET = 16'd120;
  localparam logic [7:0]  DELAY_1 = 8'd61;
  localparam logic [7:0]  DELAY_2 = 8'd153;
  localparam logic [7:0]  DELAY_3 = 8'd184;

  logic        magnitude_valid;
  logic [1:0]  magnitude_channel;
  logic [15:0] magnitude_index;
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;

  logic        envelope_valid;
  logic [1:0]  envelope_channel;
  logic [15:0] envelope_index;
  logic [11:0] envelope;
  logic [11:0] larger;
  logic [11:0] smaller;

  logic [3:0][14:0] group_sum;
  logic [14:0]      group_next;
  logic [3:0]       insert;
  logic [14:0]      decimated;
  logic [12:0]      decimated_index;

  logic [3:0]       fir_valid;
  logic [3:0][15:0] fir_value;
  logic [3:0][12:0] fir_index;

  logic [12:0]      y_k;
  logic [3:0][15:0] y_last;
  logic [3:0][15:0] y_before;
  logic [3:0][7:0]  y_count;
  logic [3:0][4:0]  dead;
  logic [3:0][15:0] pending_p;

  logic             is_peak;

  logic [15:0]      candidate;
  logic [7:0]       count_now;
  logic [15:0]      peak_p;

  // magnitudes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      magnitude_channel <= 2'd0;
      magnitude_index <= 16'd0;
      magnitude_i <= 12'd0;
      magnitude_q <= 12'd0;
    end else if (path_clear) begin
      magnitude_valid <= 1'b0;
      magnitude_channel <= 2'd0;
      magnitude_index <= 16'd0;
      magnitude_i <= 12'd0;
      magnitude_q <= 12'd0;
    end else begin
      magnitude_valid <= slot_valid;
      magnitude_channel <= slot_channel;
      magnitude_index <= slot_index;
      magnitude_i <= slot_i[11] ? 12'(-slot_i) : slot_i;
      magnitude_q <= slot_q[11] ? 12'(-slot_q) : slot_q;
    end
  end

  // envelope
  assign larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      envelope_valid <= 1'b0;
      envelope_channel <= 2'd0;
      envelope_index <= 16'd0;
      envelope <= 12'd0;
    end else if (path_clear) begin
      envelope_valid <= 1'b0;
      envelope_channel <= 2'd0;
      envelope_index <= 16'd0;
      envelope <= 12'd0;
    end else begin
      envelope_valid <= magnitude_valid;
      envelope_channel <= magnitude_channel;
      envelope_index <= magnitude_index;
      envelope <= larger + (smaller >> 1);
    end
  end

  // decimation by 8
  assign group_next = ((envelope_index[2:0] == 3'd0) ? 15'd0 : group_sum[envelope_channel]) + 15'(envelope);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_sum <= '0;
      insert <= 4'd0;
      decimated <= 15'd0;
      decimated_index <= 13'd0;
    end else if (path_clear) begin
      group_sum <= '0;
      insert <= 4'd0;
      decimated <= 15'd0;
      decimated_index <= 13'd0;
    end else begin
      insert <= 4'd0;
      if (envelope_valid) begin
        group_sum[envelope_channel] <= group_next;
        if (envelope_index[2:0] == 3'd7) begin
          insert[envelope_channel] <= 1'b1;
          decimated <= group_next;
          decimated_index <= envelope_index[15:3];
        end
      end
    end
  end

  // matched filter, one per channel
  for (genvar c = 0; c < 4; c++) begin : g_fir
    pcu_fir u_fir (
      .clk             (clk),
      .rst_n           (rst_n),
      .path_clear      (path_clear),
      .insert          (insert[c]),
      .decimated       (decimated),
      .decimated_index (decimated_index),
      .y_valid         (fir_valid[c]),
      .y_value         (fir_value[c]),
      .y_index         (fir_index[c])
    );
  end

  // correlator stream, the channels finish in different cycles; ECO 1: the crowd check chooses the
  // channel's state by a copy of y_channel of its own, so that its reads do not load the detector's
  logic [1:0] crowd_y_channel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_channel <= 2'd0;
      crowd_y_channel <= 2'd0;
      y_value <= 16'd0;
      y_k <= 13'd0;
    end else if (path_clear) begin
      y_valid <= 1'b0;
      y_channel <= 2'd0;
      crowd_y_channel <= 2'd0;
      y_value <= 16'd0;
      y_k <= 13'd0;
    end else begin
      y_valid <= |fir_valid;
      for (int c = 0; c < 4; c++) begin
        if (fir_valid[c]) begin
          y_channel <= 2'(c);
          crowd_y_channel <= 2'(c);
          y_value <= fir_value[c];
          y_k <= fir_index[c];
        end
      end
    end
  end

  assign y_index = y_k[7:0];

  // peak at q = k - 1
  assign candidate = y_last[y_channel];
  assign count_now = y_count[y_channel];
  assign is_peak = y_valid && cfg_detect
                   && count_now > FIRST_PEAK
                   && dead[y_channel] == 5'd0
                   && candidate >= cfg_threshold
                   && candidate > y_before[y_channel]
                   && candidate >= y_value;
  assign peak_p = {y_k, 3'd0} - 16'd8 - PEAK_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_last <= '0;
      y_before <= '0;
      y_count <= '0;
      dead <= '0;
      pending_p <= '0;
      peak_valid <= 1'b0;
      peak_channel <= 2'd0;
      peak_q <= 8'd0;
      peak_y <= 16'd0;
      peak_history <= 3'd0;
    end else if (path_clear) begin
      y_last <= '0;
      y_before <= '0;
      y_count <= '0;
      dead <= '0;
      pending_p <= '0;
      peak_valid <= 1'b0;
      peak_channel <= 2'd0;
      peak_q <= 8'd0;
      peak_y <= 16'd0;
      peak_history <= 3'd0;
    end else begin
      peak_valid <= is_peak;
      if (y_valid) begin
        y_last[y_channel] <= y_value;
        y_before[y_channel] <= candidate;
        if (count_now != 8'd255) begin
          y_count[y_channel] <= count_now + 8'd1;
        end
        if (is_peak) begin
          dead[y_channel] <= DEAD_TIME - 5'd1;
        end else if (dead[y_channel] != 5'd0) begin
          dead[y_channel] <= dead[y_channel] - 5'd1;
        end
      end
      if (is_peak) begin
        pending_p[y_channel] <= peak_p;
        peak_channel <= y_channel;
        peak_q <= y_k[7:0] - 8'd1;
        peak_y <= candidate;
        peak_history <= {count_now > DELAY_3, count_now > DELAY_2, count_now > DELAY_1};
      end
    end
  end

  // detection with its label
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_channel <= 2'd0;
      det_p <= 16'd0;
      det_label <= 2'd0;
    end else if (path_clear) begin
      det_valid <= 1'b0;
      det_channel <= 2'd0;
      det_p <= 16'd0;
      det_label <= 2'd0;
    end else begin
      det_valid <= label_valid;
      if (label_valid) begin
        det_channel <= label_channel;
        det_p <= pending_p[label_channel];
        det_label <= label_value;
      end
    end
  end

  // Crowd check. A run is a stretch of the channel's correlator at or above THRESHOLD. A peak q
  // explains its run from q - W to q + W, where W is the half-width of a lone pulse's run, from the
  // doublings of THRESHOLD below y[q]. A stretch more than 3 decimated samples past what the peaks
  // explain is sent from the run's last peak (or its start) to its next peak (or its end). Each
  // channel keeps its run's start or last peak as a distance behind the next k, at most 127, and the
  // end that its peaks explain as an offset from the next k, from -58 to 50.
  localparam logic [6:0] FAR_BACK = 7'd127;
  localparam logic [6:0] OPEN_AHEAD = 7'h47;    // -57

  logic [3:0]      run_live;
  logic [3:0]      run_open;
  logic [3:0][6:0] run_back;
  logic [3:0][6:0] run_ahead;

  // A stretch from decimated sample a to b spans output samples 8a - 120 to 8b - 120, kept as
  // decimated samples a - 15 to b - 15. It joins the channel's crowd window when the window's end
  // is at least its end - 112 (896 samples), which holds for every window that the output has not
  // passed, and replaces it otherwise.
  localparam logic [12:0] CROWD_OFFSET = 13'd15;
  localparam logic [12:0] CROWD_JOIN = 13'd112;

  // crowd windows, one a channel, kept as decimated sample d for output sample 8d
  logic [12:0] crowd_start [4];
  logic [12:0] crowd_end [4];
  logic [3:0]  crowd_live;

  // The check runs in three stages after y[k] is known, and a stretch that it sends joins the
  // channel's crowd window in a fourth. A channel's y[k] come at least 32 cycles apart, so the
  // stages never hold two checks of one channel, and each reads the state that the last check of
  // its channel wrote (asserted below).
  //  1. The inputs are registered, with y[q] and the THRESHOLD of the cycle in which y[k] is known,
  //     and the channel's run state and crowd window are read.
  //  2. The half-width W of the peak is found from the doublings of THRESHOLD below y[q], with the
  //     compares of the explained end with each W made beside them, and the window is compared
  //     with the stretch.
  //  3. The run state is written back, and a stretch is sent as its start and end, in decimated
  //     samples of the output, with whether it joins the channel's window and starts after it.
  logic        check_valid;
  logic [1:0]  check_channel;
  logic        check_peak;
  logic        check_above;
  logic [15:0] check_y;
  logic [15:0] check_threshold;
  logic        check_live;
  logic        check_open;
  logic [6:0]  check_ahead;
  logic [12:0] check_window_start;
  logic [12:0] check_window_end;
  // k less the offsets of the join's compares, and the run's start or last peak, formed here
  logic [12:0] check_join_now;       // k - 15 - 112
  logic [12:0] check_join_previous;  // k - 16 - 112
  logic [12:0] check_start_back;     // k - back - 15
  logic [12:0] check_start_peak;     // k - 16
  logic [12:0] check_end_now;        // k - 15
  logic [6:0]  check_back_next;      // back + 1, held at 127

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= y_valid && !path_clear;
    end
  end

  // read only with check_valid, so they need no reset
  always_ff @(posedge clk) begin
    check_channel <= crowd_y_channel;
    check_peak <= is_peak;
    check_above <= cfg_detect && y_value >= cfg_threshold;
    check_y <= y_last[crowd_y_channel];
    check_threshold <= cfg_threshold;
    check_live <= run_live[crowd_y_channel];
    check_open <= run_open[crowd_y_channel];
    check_ahead <= run_ahead[crowd_y_channel];
    check_window_start <= crowd_start[crowd_y_channel];
    check_window_end <= crowd_end[crowd_y_channel];
    check_join_now <= y_k - CROWD_OFFSET - CROWD_JOIN;
    check_join_previous <= y_k - 13'd1 - CROWD_OFFSET - CROWD_JOIN;
    check_start_back <= y_k - 13'(run_back[crowd_y_channel]) - CROWD_OFFSET;
    check_start_peak <= y_k - 13'd1 - CROWD_OFFSET;
    check_end_now <= y_k - CROWD_OFFSET;
    check_back_next <= (run_back[crowd_y_channel] == FAR_BACK) ? FAR_BACK : run_back[crowd_y_channel] + 7'd1;
  end

  // the doublings of THRESHOLD below y[q] as a thermometer code, bit j for y[q] >= THRESHOLD * 2^j,
  // which holds exactly when floor(y[q] / 2^j) >= THRESHOLD; W is that of the largest such j from 0
  // to 15, which is 15 when THRESHOLD is 0
  localparam logic [15:0][6:0] HALF_WIDTH = {7'd51, 7'd50, 7'd48, 7'd46, 7'd44, 7'd42, 7'd41, 7'd38,
                                             7'd36, 7'd34, 7'd32, 7'd29, 7'd26, 7'd22, 7'd18, 7'd13};

  logic [16:0] doubled;
  logic [15:0] largest;
  logic [6:0]  reach;
  logic        lead_far;
  logic        beyond;

  always_comb begin
    doubled[0] = 1'b1;
    doubled[16] = 1'b0;
    for (int j = 1; j < 16; j++) begin
      doubled[j] = (check_y >> j) >= check_threshold;
    end
    for (int j = 0; j < 16; j++) begin
      largest[j] = doubled[j] && !doubled[j + 1];
    end
  end

  // each W's compares of the explained end are made beside the doublings and chosen by them
  always_comb begin
    reach = 7'd0;
    lead_far = 1'b0;
    beyond = 1'b0;
    for (int j = 0; j < 16; j++) begin
      if (largest[j]) begin
        reach = reach | HALF_WIDTH[j];
        lead_far = lead_far | (signed'({check_ahead[6], check_ahead} + {1'b0, HALF_WIDTH[j]}) < -8'sd4);
        beyond = beyond | (signed'(HALF_WIDTH[j] - 7'd1) > signed'(check_ahead));
      end
    end
  end

  logic        state_valid;
  logic [1:0]  state_channel;
  logic        state_peak;
  logic        state_above;
  logic        state_live;
  logic        state_open;
  logic [6:0]  state_ahead;
  logic [6:0]  state_reach;
  // the compares of the explained end with W, made on the state as read
  logic        state_lead_far;   // the peak's start lies more than 3 past the explained end
  logic        state_beyond;     // the peak explains past the explained end
  logic        state_far_open;   // the explained end lies more than 56 behind k
  logic        state_far_tail;   // the explained end lies more than 4 behind k
  logic [12:0] state_window_start;
  // the join's compares of the channel's window with the stretch, for both choices of the
  // stretch's end (k or k - 1) and start (its run's start or last peak, or the peak at k - 1)
  logic        state_near_now;
  logic        state_near_previous;
  logic        state_later_back;
  logic        state_later_peak;
  // the stretch's start and end for each choice, and the run's start or last peak a sample on
  logic [12:0] state_start_back;
  logic [12:0] state_start_peak;
  logic [12:0] state_end_now;
  logic [6:0]  state_back_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= 1'b0;
    end else begin
      state_valid <= check_valid && !path_clear;
    end
  end

  // read only with state_valid, so they need no reset
  always_ff @(posedge clk) begin
    state_channel <= check_channel;
    state_peak <= check_peak;
    state_above <= check_above;
    state_live <= check_live;
    state_open <= check_open;
    state_ahead <= check_ahead;
    state_reach <= reach;
    state_lead_far <= lead_far;
    state_beyond <= beyond;
    state_far_open <= signed'(check_ahead) < -7'sd56;
    state_far_tail <= signed'(check_ahead) < -7'sd4;
    state_window_start <= check_window_start;
    state_near_now <= signed'(check_window_end - check_join_now) >= 13'sd0;
    state_near_previous <= signed'(check_window_end - check_join_previous) >= 13'sd0;
    state_later_back <= signed'(check_window_start - check_start_back) < 13'sd0;
    state_later_peak <= signed'(check_window_start - check_start_peak) < 13'sd0;
    state_start_back <= check_start_back;
    state_start_peak <= check_start_peak;
    state_end_now <= check_end_now;
    state_back_next <= check_back_next;
  end

  // offsets from k: the peak q = k - 1 starts at -1 - W and explains to W - 1
  logic        run_peak;
  logic [6:0]  ahead_now;
  logic [6:0]  ahead_peak;
  logic        lead_open;
  logic        open_now;
  logic        tail_open;
  logic        end_previous;

  assign run_peak = state_peak && state_live;
  assign lead_open = run_peak && (state_open || state_lead_far);
  assign ahead_peak = state_reach - 7'd1;
  assign ahead_now = (run_peak && state_beyond) ? ahead_peak : state_ahead;
  // W - 1 is 12 or more, so only the explained end as read can lie 4 or 56 behind k
  assign open_now = (state_open && !run_peak) || (!(run_peak && state_beyond) && state_far_open);
  assign tail_open = (state_open && !run_peak) || (!(run_peak && state_beyond) && state_far_tail);
  // a stretch ends at k - 1 when the run ends or a peak closes it, and at k otherwise
  assign end_previous = !state_above || (!open_now && run_peak);


  logic        stretch_valid;
  logic [1:0]  stretch_channel;
  logic [12:0] stretch_start;
  logic [12:0] stretch_end;
  logic        stretch_near;       // the window's end is at least the stretch's end - 112
  logic        stretch_later;      // the window starts before the stretch
  logic [12:0] stretch_window_start;

  // The stretch's start and end were formed in stage 2 for each choice, which is made here.
  logic        back_from_state;

  assign back_from_state = lead_open || !run_peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_live <= '0;
      run_open <= '0;
      run_back <= '0;
      run_ahead <= '0;
      stretch_valid <= 1'b0;
    end else if (path_clear) begin
      run_live <= '0;
      run_open <= '0;
      run_back <= '0;
      run_ahead <= '0;
      stretch_valid <= 1'b0;
    end else begin
      stretch_valid <= 1'b0;
      if (state_valid) begin
        if (!state_live) begin
          if (state_above) begin
            run_live[state_channel] <= 1'b1;
            run_open[state_channel] <= 1'b0;
            run_back[state_channel] <= 7'd1;
            run_ahead[state_channel] <= -7'sd2;
          end
        end else if (!state_above) begin
          run_live[state_channel] <= 1'b0;
          run_open[state_channel] <= 1'b0;
          stretch_valid <= lead_open || tail_open;
        end else begin
          run_open[state_channel] <= open_now;
          run_back[state_channel] <= run_peak ? 7'd2 : state_back_next;
          // an open stretch stays open until the next peak, so the offset can stay at -57
          run_ahead[state_channel] <= (open_now ? OPEN_AHEAD : ahead_now) - 7'd1;
          stretch_valid <= lead_open || open_now;
        end
      end
    end
  end

  // read only with stretch_valid, so they need no reset
  always_ff @(posedge clk) begin
    stretch_channel <= state_channel;
    stretch_start <= back_from_state ? state_start_back : state_start_peak;
    stretch_end <= end_previous ? state_start_peak : state_end_now;
    stretch_near <= end_previous ? state_near_previous : state_near_now;
    stretch_later <= back_from_state ? state_later_back : state_later_peak;
    stretch_window_start <= state_window_start;
  end

  // Stage 1 reads the run state that stage 3 writes, and the crowd window that the join writes,
  // so no stage may hold a check of a channel whose check is one, two or three stages ahead.
  property one_check_per_channel;
    @(posedge clk) disable iff (!rst_n)
      !(y_valid && check_valid && y_channel == check_channel)
      && !(y_valid && state_valid && y_channel == state_channel)
      && !(y_valid && stretch_valid && y_channel == stretch_channel)
      && !(check_valid && state_valid && check_channel == state_channel)
      && !(check_valid && stretch_valid && check_channel == stretch_channel)
      && !(state_valid && stretch_valid && state_channel == stretch_channel);
  endproperty

  assert property (one_check_per_channel)
    else $error("two checks of one channel in adjacent stages of the crowd check");

  // A crowd window is dropped 1,024 samples after its end, when no later stretch can join it any
  // more, a cycle after the slot that finds it unless a stretch comes to it in that slot. The slot
  // is registered first, and the flag leaves two cycles after the slot.
  localparam logic [15:0] CROWD_HOLD = 16'd1024;
  localparam logic [15:0] DELAY_SAMPLES = 16'd1024;

  logic [12:0] joined_start;
  logic        stretch_joins;
  logic        crowd_slot_valid;
  logic [1:0]  crowd_slot_channel;
  logic [15:0] crowd_slot_m;
  logic [15:0] crowd_slot_drop;   // the slot's m less CROWD_HOLD, which equals a dropped window's end
  logic [15:0] slot_crowd_start;
  logic [15:0] slot_crowd_end;
  logic [3:0]  crowd_drop;

  // A channel's stretches come with growing k, so a window's end is never past the next
  // stretch's end, and the joined window ends where the stretch does.
  assign stretch_joins = crowd_live[stretch_channel] && stretch_near;
  assign joined_start = (stretch_joins && stretch_later) ? stretch_window_start : stretch_start;
  assign slot_crowd_start = {crowd_start[crowd_slot_channel], 3'd0};
  assign slot_crowd_end = {crowd_end[crowd_slot_channel], 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crowd_slot_valid <= 1'b0;
    end else begin
      crowd_slot_valid <= slot_valid && !path_clear;
    end
  end

  // read only with crowd_slot_valid, so they need no reset
  always_ff @(posedge clk) begin
    crowd_slot_channel <= slot_channel;
    crowd_slot_m <= slot_index - DELAY_SAMPLES;
    crowd_slot_drop <= slot_index - DELAY_SAMPLES - CROWD_HOLD;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        crowd_start[c] <= '0;
        crowd_end[c] <= '0;
      end
      crowd_live <= '0;
      crowd_drop <= '0;
      crowd_blank <= 1'b0;
    end else if (path_clear) begin
      crowd_live <= '0;
      crowd_drop <= '0;
      crowd_blank <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        crowd_drop[c] <= crowd_slot_valid && crowd_slot_channel == 2'(c)
                         && crowd_slot_drop == {crowd_end[c], 3'd0}
                         && !(stretch_valid && stretch_channel == 2'(c));
        if (stretch_valid && stretch_channel == 2'(c)) begin
          crowd_start[c] <= joined_start;
          crowd_end[c] <= stretch_end;
          crowd_live[c] <= 1'b1;
        end else if (crowd_drop[c]) begin
          crowd_live[c] <= 1'b0;
        end
      end
      crowd_blank <= crowd_slot_valid && crowd_live[crowd_slot_channel]
                     && signed'(crowd_slot_m - slot_crowd_start) >= 16'sd0
                     && signed'(slot_crowd_end - crowd_slot_m) >= 16'sd0;
    end
  end

endmodule
