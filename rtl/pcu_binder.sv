module pcu_binder #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  path_clear,

  // slot timing
  input  logic                  slot_valid,
  input  logic [1:0]            slot_channel,
  input  logic [15:0]           slot_index,

  // bind request
  input  logic                  bind_valid,
  input  logic [1:0]            bind_channel,
  input  logic [15:0]           bind_p,
  input  logic [1:0]            bind_label,
  input  logic                  bind_no_context,
  input  logic                  bind_unresolved,
  input  logic [23:0]           bind_freq,
  input  logic [11:0]           bind_amp,
  input  logic [23:0]           bind_phase,

  // unresolved peak, the cycle before its channel's slot at p + 561
  input  logic                  early_valid,

  // the slot's sample lies in its channel's crowd window, two cycles after the slot as the check
  input  logic                  crowd_blank,

  // configuration
  input  logic [LANES-1:0]      cfg_lane_mask,
  input  logic [4:0]            cfg_record_limit,

  // resource state
  input  logic [15:0]           record_active,
  input  logic [LANES-1:0][3:0] lane_slot_bound,

  // record write
  output logic                  est_write,
  output logic [3:0]            est_index,
  output logic [91:0]           est_record,

  // lane slot write
  output logic [LANES-1:0]      lane_bind_write,
  output logic [1:0]            lane_bind_channel,
  output logic [3:0]            lane_bind_record,

  // report and overflow event
  output logic                  report_valid,
  output logic [61:0]           report_data,
  output logic                  ovf_event,

  // blanking flag of the slot's output sample
  output logic                  window_blank
);

  localparam logic [15:0] REPLICA_LEAD = 16'd320;
  localparam logic [15:0] DELAY_SAMPLES = 16'd1024;
  localparam logic [15:0] WINDOW_HOLD = 16'd64;
  localparam logic [15:0] REPLICA_TAIL = 16'd319;
  localparam logic [15:0] UNRESOLVED_TAIL = 16'd78;

  // a new record is first read in slot p + 701, for output sample p - 323
  localparam logic [23:0] FIRST_LEAD = 24'd323;
  localparam logic [10:0] FIRST_POSITION = 11'h7fd;

  // bound request, one cycle after the bind
  logic                 bound_valid;
  logic [1:0]           bound_channel;
  logic [15:0]          bound_p;
  logic [1:0]           bound_label;
  logic                 bound_no_context;
  logic                 bound_unresolved;
  logic [23:0]          bound_freq;
  logic [11:0]          bound_amp;
  logic [23:0]          bound_phase;
  logic                 bound_overflow;
  logic [3:0]           bound_record;
  logic [LANES-1:0]     bound_lane;
  logic                 bound_success;

  // record write, two cycles after the bind
  logic                 write_valid;
  logic [3:0]           write_record;
  logic [LANES-1:0]     write_lane;
  logic [1:0]           write_channel;
  logic [1:0]           write_label;
  logic [15:0]          write_start;
  logic [23:0]          write_freq;
  logic [11:0]          write_amp;
  logic [23:0]          write_phase;
  logic [23:0]          write_lead;

  assign bound_success = bound_valid && !bound_overflow;

  // record allocation
  // a lane clears the active bit with its last write-back, which lands in the cycle before slot
  // p + 1344 of the channel, so the bit alone gives the exact release. records bound in the last two
  // cycles are masked because their write has not landed yet.
  logic [15:0] pending_record;
  logic [15:0] record_free;
  logic        record_found;
  logic [3:0]  record_pick;

  always_comb begin
    pending_record = '0;
    if (bound_success) begin
      pending_record[bound_record] = 1'b1;
    end
    if (write_valid) begin
      pending_record[write_record] = 1'b1;
    end
  end

  always_comb begin
    for (int r = 0; r < 16; r++) begin
      record_free[r] = !record_active[r] && !pending_record[r] && 5'(r) < cfg_record_limit;
    end
  end

  always_comb begin
    record_found = 1'b0;
    record_pick = '0;
    for (int r = 15; r >= 0; r--) begin
      if (record_free[r]) begin
        record_found = 1'b1;
        record_pick = 4'(r);
      end
    end
  end

  // lane allocation, the slot of a channel is written before that channel's next bind
  logic [LANES-1:0] lane_free;
  logic             lane_found;
  logic [LANES-1:0] lane_pick;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_free[l] = cfg_lane_mask[l] && !lane_slot_bound[l][bind_channel];
    end
  end

  always_comb begin
    lane_found = 1'b0;
    lane_pick = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_free[l]) begin
        lane_found = 1'b1;
        lane_pick = '0;
        lane_pick[l] = 1'b1;
      end
    end
  end

  // bind stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_valid <= 1'b0;
      bound_channel <= '0;
      bound_p <= '0;
      bound_label <= '0;
      bound_no_context <= 1'b0;
      bound_unresolved <= 1'b0;
      bound_freq <= '0;
      bound_amp <= '0;
      bound_phase <= '0;
      bound_overflow <= 1'b0;
      bound_record <= '0;
      bound_lane <= '0;
    end else begin
      bound_valid <= bind_valid && !path_clear;
      bound_channel <= bind_channel;
      bound_p <= bind_p;
      bound_label <= bind_label;
      bound_no_context <= bind_no_context;
      bound_unresolved <= bind_unresolved;
      bound_freq <= bind_freq;
      bound_amp <= bind_amp;
      bound_phase <= bind_phase;
      bound_overflow <= bind_no_context || bind_unresolved || !record_found || !lane_found;
      bound_record <= record_pick;
      bound_lane <= lane_pick;
    end
  end

  // phase lead of the first read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_record <= '0;
      write_lane <= '0;
      write_channel <= '0;
      write_label <= '0;
      write_start <= '0;
      write_freq <= '0;
      write_amp <= '0;
      write_phase <= '0;
      write_lead <= '0;
    end else begin
      write_valid <= bound_success && !path_clear;
      write_record <= bound_record;
      write_lane <= bound_lane;
      write_channel <= bound_channel;
      write_label <= bound_label;
      write_start <= bound_p - REPLICA_LEAD;
      write_freq <= bound_freq;
      write_amp <= bound_amp;
      write_phase <= bound_phase;
      write_lead <= 24'(bound_freq * FIRST_LEAD);
    end
  end

  // record and lane slot writes
  assign est_write = write_valid;
  assign est_index = write_record;
  assign est_record = {
    1'b1,
    write_label,
    write_channel,
    write_start,
    FIRST_POSITION,
    write_amp,
    write_freq,
    write_phase - write_lead
  };

  assign lane_bind_write = write_valid ? write_lane : '0;
  assign lane_bind_channel = write_channel;
  assign lane_bind_record = write_record;

  // report
  assign report_valid = bound_valid;
  assign ovf_event = bound_valid && bound_overflow;
  assign report_data = {
    bound_unresolved,
    bound_no_context ? 12'd0 : bound_amp,
    bound_no_context ? 24'd0 : bound_freq,
    bound_overflow ? 4'd0 : bound_record,
    bound_overflow,
    bound_label,
    bound_channel,
    bound_p
  };

  // slot check pipeline, reaches the window after this slot's bind
  logic        check1_valid;
  logic [1:0]  check1_channel;
  logic [15:0] check1_m;
  logic        check2_valid;
  logic [1:0]  check2_channel;
  logic [15:0] check2_m;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1_valid <= 1'b0;
      check1_channel <= '0;
      check1_m <= '0;
      check2_valid <= 1'b0;
      check2_channel <= '0;
      check2_m <= '0;
    end else begin
      check1_valid <= slot_valid && !path_clear;
      check1_channel <= slot_channel;
      check1_m <= slot_index - DELAY_SAMPLES;
      check2_valid <= check1_valid && !path_clear;
      check2_channel <= check1_channel;
      check2_m <= check1_m;
    end
  end

  // blanking windows
  logic [15:0] window_start [4];
  logic [15:0] window_end [4];
  logic [3:0]  window_live;
  logic [3:0]  window_started;

  // An unresolved peak sets its window in the slot of sample p + 561, a cycle ahead of that slot's
  // bind, and takes no part in its own bind. Its span runs from that slot's output sample to 78
  // samples past its input sample, later than any end the window can hold.
  logic        early_seen;
  logic        early_last;
  logic [15:0] early_start;
  logic [15:0] early_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_seen <= 1'b0;
      early_last <= 1'b0;
    end else begin
      early_seen <= early_valid && !path_clear;
      early_last <= early_seen && !path_clear;
    end
  end

  assign early_start = slot_index - DELAY_SAMPLES;
  assign early_end = slot_index + UNRESOLVED_TAIL;

  logic [15:0] check_start;
  logic [15:0] check_end;
  logic        check_live;
  logic        check_at_start;
  logic        check_inside;
  logic        check_expire;

  assign check_start = window_start[check2_channel];
  assign check_end = window_end[check2_channel];
  assign check_live = check2_valid && window_live[check2_channel];
  assign check_at_start = check2_m == check_start;
  assign check_inside = (window_started[check2_channel] || check_at_start)
                        && signed'(check_end - check2_m) >= 16'sd0;

  // a window is dropped 64 samples after its end. it must outlive the merge distance, and it must
  // go before the 16-bit comparisons wrap.
  assign check_expire = check2_m == check_end + WINDOW_HOLD;

  // Merges are judged at each check of the channel against its next slot: only that slot's
  // unresolved request can change the window before the slot's bind, and the bind then merges and
  // keeps the request's end. Against output sample m, the request merges when the end is at least
  // m - 15, and a bind merges when it is at least m - 11 and moves it when it is below m + 644.
  // The flags are read only with a live window, so they need no reset.
  localparam logic [15:0] RECENT_GAP = 16'd15;
  localparam logic [15:0] NEAR_GAP = 16'd11;
  localparam logic [15:0] BEHIND_LEAD = 16'd644;

  logic [3:0] window_recent;
  logic [3:0] window_near;
  logic [3:0] window_behind;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (check2_valid && check2_channel == 2'(c)) begin
        window_recent[c] <= signed'(check_end - (check2_m - RECENT_GAP)) >= 16'sd0;
        window_near[c] <= signed'(check_end - (check2_m - NEAR_GAP)) >= 16'sd0;
        window_behind[c] <= signed'(check2_m + BEHIND_LEAD - check_end) > 16'sd0;
      end
    end
  end

  logic bind_update;

  assign bind_update = bound_valid && bound_overflow && !bound_unresolved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        window_start[c] <= '0;
        window_end[c] <= '0;
        window_live[c] <= 1'b0;
        window_started[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (path_clear) begin
          window_live[c] <= 1'b0;
          window_started[c] <= 1'b0;
        end else if (bind_update && bound_channel == 2'(c)) begin
          if (!(early_last || (window_live[c] && window_near[c]))) begin
            window_start[c] <= bound_p - REPLICA_LEAD;
            window_end[c] <= bound_p + REPLICA_TAIL;
            window_live[c] <= 1'b1;
            window_started[c] <= 1'b0;
          end else if (!early_last && window_behind[c]) begin
            window_end[c] <= bound_p + REPLICA_TAIL;
          end
        end else if (early_seen && slot_channel == 2'(c)) begin
          window_end[c] <= early_end;
          if (!(window_live[c] && window_recent[c])) begin
            window_start[c] <= early_start;
            window_live[c] <= 1'b1;
            window_started[c] <= 1'b0;
          end
        end else if (check_live && check2_channel == 2'(c)) begin
          if (check_at_start) begin
            window_started[c] <= 1'b1;
          end
          if (check_expire) begin
            window_live[c] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_blank <= 1'b0;
    end else begin
      window_blank <= check2_valid && ((check_live && check_inside) || crowd_blank) && !path_clear;
    end
  end

endmodule
