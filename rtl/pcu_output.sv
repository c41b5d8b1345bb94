module pcu_output (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               path_clear,
  input  logic               cfg_cancel,

  // blanking flag, in cycle 3 of the lane slot
  input  logic               window_blank,

  // synthesis sum, in cycle 8 of the lane slot
  input  logic signed [17:0] sum_i,
  input  logic signed [17:0] sum_q,
  // ECO 1: a lane's replica covers the sample, with the sum
  input  logic               sum_active,

  // delayed slot, in cycle 16 of the lane slot
  input  logic               dl_valid,
  input  logic               dl_sample,
  input  logic [1:0]         dl_channel,
  input  logic [11:0]        dl_i,
  input  logic [11:0]        dl_q,

  output logic               sample_out_valid,
  output logic [1:0]         sample_out_channel,
  output logic [11:0]        sample_out_i,
  output logic [11:0]        sample_out_q,
  output logic               sample_out_blank
);

  // every input is aligned with cycle 17 of the lane slot, and the output register is loaded at the
  // end of cycle 31, which gives the latency of 4,128 cycles.
  localparam int BLANK_STAGES = 14;
  localparam int SUM_STAGES = 9;
  localparam int RESULT_STAGES = 14;

  // delayed slot, registered at the edge of the unit
  logic        slot_sample;
  logic [1:0]  slot_channel;
  logic [11:0] slot_i;
  logic [11:0] slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_sample <= 1'b0;
      slot_channel <= '0;
      slot_i <= '0;
      slot_q <= '0;
    end else begin
      slot_sample <= dl_valid && dl_sample && !path_clear;
      slot_channel <= dl_channel;
      slot_i <= dl_i;
      slot_q <= dl_q;
    end
  end

  // blank and sum alignment
  logic               blank_delay [BLANK_STAGES - 1:0];
  logic signed [17:0] sum_delay_i [SUM_STAGES - 1:0];
  logic signed [17:0] sum_delay_q [SUM_STAGES - 1:0];
  logic               active_delay [SUM_STAGES - 1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < BLANK_STAGES; k++) begin
        blank_delay[k] <= 1'b0;
      end
    end else begin
      blank_delay[0] <= window_blank;
      for (int k = 1; k < BLANK_STAGES; k++) begin
        blank_delay[k] <= blank_delay[k - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SUM_STAGES; k++) begin
        sum_delay_i[k] <= '0;
        sum_delay_q[k] <= '0;
      end
    end else begin
      sum_delay_i[0] <= sum_i;
      sum_delay_q[0] <= sum_q;
      for (int k = 1; k < SUM_STAGES; k++) begin
        sum_delay_i[k] <= sum_delay_i[k - 1];
        sum_delay_q[k] <= sum_delay_q[k - 1];
      end
    end
  end

  // ECO 1: whether a replica covers the sample, aligned with the sum. No reset: it is read only with a
  // sample in the slot, which the slot register's reset holds off until the stream reaches it.
  always_ff @(posedge clk) begin
    active_delay[0] <= sum_active;
    for (int k = 1; k < SUM_STAGES; k++) begin
      active_delay[k] <= active_delay[k - 1];
    end
  end

  // subtract, round half up, saturate
  function automatic logic [11:0] cancel(input logic [11:0] sample, input logic signed [17:0] sum);
    logic signed [15:0] rounded;
    rounded = 16'((19'(signed'({sample, 3'b100})) - 19'(sum)) >>> 3);
    if (rounded > 16'sd2047) begin
      return 12'h7ff;
    end else if (rounded < -16'sd2048) begin
      return 12'h800;
    end else begin
      return rounded[11:0];
    end
  endfunction

  logic        slot_blank;
  logic [11:0] result_i;
  logic [11:0] result_q;

  assign slot_blank = cfg_cancel && blank_delay[BLANK_STAGES - 1];

  always_comb begin
    if (!slot_sample || slot_blank) begin
      result_i = '0;
      result_q = '0;
    end else if (!cfg_cancel) begin
      result_i = slot_i;
      result_q = slot_q;
    end else begin
      result_i = cancel(slot_i, sum_delay_i[SUM_STAGES - 1]);
      result_q = cancel(slot_q, sum_delay_q[SUM_STAGES - 1]);
    end
  end

  // result alignment to the output register
  logic        stage_valid [RESULT_STAGES - 1:0];
  logic [1:0]  stage_channel [RESULT_STAGES - 1:0];
  logic [11:0] stage_i [RESULT_STAGES - 1:0];
  logic [11:0] stage_q [RESULT_STAGES - 1:0];
  logic        stage_blank [RESULT_STAGES - 1:0];

  // ECO 1: residual check. A cancelled sample that a replica covers and whose I or Q is still beyond
  // CANDIDATE_LIMIT is a candidate. A candidate is zeroed and flagged when its I or Q is beyond
  // SAMPLE_LIMIT, when its channel's cancelled power I^2 + Q^2 over it and its channel's samples before
  // and after it averages beyond RESIDUAL_POWER, or when its channel is marked. A zeroed candidate marks
  // its channel, and the channel's next checked sample that no replica covers clears the mark. Samples
  // in a window and slots without a sample do not count in the mean and leave the mark as it is. Every
  // cycle is a slot, so the channel's next sample is four stages behind a sample and its previous sample
  // four stages ahead: the check is decided in stage 5, with the powers of stages 1, 5 and 9, and the
  // sample is zeroed in stage 6. Entry k of the check's delays holds the sample of result stage k + 1.
  localparam logic signed [11:0] CANDIDATE_LIMIT = 12'sd240;
  localparam logic signed [11:0] SAMPLE_LIMIT = 12'sd256;
  localparam int RESIDUAL_POWER = 63504;
  localparam int CHECK_STAGE = 5;
  localparam int CHECK_DELAYS = CHECK_STAGE + 4;
  localparam int CHECK_NOW = CHECK_STAGE - 1;
  localparam int CHECK_NEXT = CHECK_STAGE - 5;
  localparam int CHECK_BEFORE = CHECK_STAGE + 3;
  // a power at or beyond 2^18 - 1 exceeds three times RESIDUAL_POWER, so it is kept as 2^18 - 1 and
  // the comparison is unchanged
  localparam logic [17:0] POWER_CEILING = 18'h3ffff;

  function automatic logic beyond(input logic [11:0] value, input logic signed [11:0] limit);
    return signed'(value) > limit || signed'(value) < -limit;
  endfunction

  function automatic logic [17:0] power(input logic [11:0] value_i, input logic [11:0] value_q);
    logic [11:0] mag_i;
    logic [11:0] mag_q;
    logic [18:0] total;
    mag_i = value_i[11] ? 12'(-value_i) : value_i;
    mag_q = value_q[11] ? 12'(-value_q) : value_q;
    // -2048 reads as 2048 in the sign bit, beyond 511 either way
    if (mag_i[11:9] != 3'd0 || mag_q[11:9] != 3'd0) begin
      return POWER_CEILING;
    end
    total = 19'(mag_i[8:0] * mag_i[8:0]) + 19'(mag_q[8:0] * mag_q[8:0]);
    return total[18] ? POWER_CEILING : total[17:0];
  endfunction

  logic        stage_covered;
  logic        check_candidate [CHECK_STAGE - 1:0];
  logic        check_wide [CHECK_STAGE - 1:0];
  logic        check_covered [CHECK_STAGE - 1:0];
  logic [17:0] check_power [CHECK_DELAYS - 1:0];
  logic        check_counted [CHECK_DELAYS - 1:0];
  logic [19:0] power_sum;
  logic [19:0] power_limit;
  logic [3:0]  residual_mark;
  logic        channel_marked;
  logic        residual_blank;

  // a sample that counts, with a replica over it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_covered <= 1'b0;
    end else begin
      stage_covered <= slot_sample && !slot_blank && cfg_cancel && active_delay[SUM_STAGES - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHECK_STAGE; k++) begin
        check_candidate[k] <= 1'b0;
        check_wide[k] <= 1'b0;
        check_covered[k] <= 1'b0;
      end
    end else begin
      check_candidate[0] <= stage_covered && !path_clear &&
                            (beyond(stage_i[0], CANDIDATE_LIMIT) || beyond(stage_q[0], CANDIDATE_LIMIT));
      check_wide[0] <= beyond(stage_i[0], SAMPLE_LIMIT) || beyond(stage_q[0], SAMPLE_LIMIT);
      check_covered[0] <= stage_covered && !path_clear;
      for (int k = 1; k < CHECK_STAGE; k++) begin
        check_candidate[k] <= check_candidate[k - 1] && !path_clear;
        check_wide[k] <= check_wide[k - 1];
        check_covered[k] <= check_covered[k - 1] && !path_clear;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < CHECK_DELAYS; k++) begin
        check_power[k] <= '0;
        check_counted[k] <= 1'b0;
      end
    end else begin
      check_power[0] <= power(stage_i[0], stage_q[0]);
      check_counted[0] <= stage_valid[0] && !stage_blank[0] && !path_clear;
      for (int k = 1; k < CHECK_DELAYS; k++) begin
        check_power[k] <= check_power[k - 1];
        check_counted[k] <= check_counted[k - 1] && !path_clear;
      end
    end
  end

  // the sample in stage 5 is a candidate only when it counts; its next sample is in stage 1 and its
  // previous one in stage 9
  assign power_sum = 20'(check_power[CHECK_NOW])
                   + (check_counted[CHECK_NEXT] ? 20'(check_power[CHECK_NEXT]) : 20'd0)
                   + (check_counted[CHECK_BEFORE] ? 20'(check_power[CHECK_BEFORE]) : 20'd0);

  always_comb begin
    if (check_counted[CHECK_NEXT] && check_counted[CHECK_BEFORE]) begin
      power_limit = 20'(3 * RESIDUAL_POWER);
    end else if (check_counted[CHECK_NEXT] || check_counted[CHECK_BEFORE]) begin
      power_limit = 20'(2 * RESIDUAL_POWER);
    end else begin
      power_limit = 20'(RESIDUAL_POWER);
    end
  end

  assign channel_marked = residual_mark[stage_channel[CHECK_STAGE]];
  assign residual_blank = check_candidate[CHECK_NOW] &&
                          (check_wide[CHECK_NOW] || channel_marked || power_sum > power_limit);

  // the mark of each channel, written by its checked samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_mark <= '0;
    end else if (path_clear) begin
      residual_mark <= '0;
    end else if (check_counted[CHECK_NOW] && cfg_cancel) begin
      residual_mark[stage_channel[CHECK_STAGE]] <= check_covered[CHECK_NOW] && (channel_marked || residual_blank);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < RESULT_STAGES; k++) begin
        stage_valid[k] <= 1'b0;
        stage_channel[k] <= '0;
        stage_i[k] <= '0;
        stage_q[k] <= '0;
        stage_blank[k] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= slot_sample && !path_clear;
      stage_channel[0] <= slot_sample ? slot_channel : 2'd0;
      stage_i[0] <= result_i;
      stage_q[0] <= result_q;
      stage_blank[0] <= slot_sample && slot_blank;
      for (int k = 1; k <= CHECK_STAGE; k++) begin
        stage_valid[k] <= stage_valid[k - 1] && !path_clear;
        stage_channel[k] <= stage_channel[k - 1];
        stage_i[k] <= stage_i[k - 1];
        stage_q[k] <= stage_q[k - 1];
        stage_blank[k] <= stage_blank[k - 1];
      end
      stage_valid[CHECK_STAGE + 1] <= stage_valid[CHECK_STAGE] && !path_clear;
      stage_channel[CHECK_STAGE + 1] <= stage_channel[CHECK_STAGE];
      stage_i[CHECK_STAGE + 1] <= residual_blank ? 12'd0 : stage_i[CHECK_STAGE];
      stage_q[CHECK_STAGE + 1] <= residual_blank ? 12'd0 : stage_q[CHECK_STAGE];
      stage_blank[CHECK_STAGE + 1] <= stage_blank[CHECK_STAGE] || residual_blank;
      for (int k = CHECK_STAGE + 2; k < RESULT_STAGES; k++) begin
        stage_valid[k] <= stage_valid[k - 1] && !path_clear;
        stage_channel[k] <= stage_channel[k - 1];
        stage_i[k] <= stage_i[k - 1];
        stage_q[k] <= stage_q[k - 1];
        stage_blank[k] <= stage_blank[k - 1];
      end
    end
  end

  // output register, zero for gaps and while the path is cleared
  logic last_valid;

  assign last_valid = stage_valid[RESULT_STAGES - 1] && !path_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_out_valid <= 1'b0;
      sample_out_channel <= '0;
      sample_out_i <= '0;
      sample_out_q <= '0;
      sample_out_blank <= 1'b0;
    end else begin
      sample_out_valid <= last_valid;
      sample_out_channel <= last_valid ? stage_channel[RESULT_STAGES - 1] : 2'd0;
      sample_out_i <= last_valid ? stage_i[RESULT_STAGES - 1] : 12'd0;
      sample_out_q <= last_valid ? stage_q[RESULT_STAGES - 1] : 12'd0;
      sample_out_blank <= last_valid && stage_blank[RESULT_STAGES - 1];
    end
  end

endmodule
