module pcu_est_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,
  input  logic        scan_enable,

  input  logic        slot_strobe,
  input  logic [15:0] bind_target,
  input  logic [15:0] take_target,
  input  logic [8:0]  early_target,

  input  logic        push,
  input  logic [15:0] push_p,
  input  logic [1:0]  push_label,

  input  logic        job_accept,
  input  logic        freq_write,
  input  logic        result_write,
  input  logic [23:0] est_angle,
  input  logic [11:0] est_amp,
  output logic [11:0] square_factor,
  input  logic        verdict_write,
  input  logic        est_unresolved,
  output logic        job_valid,
  output logic [9:0]  job_p,
  output logic [23:0] job_freq,

  output logic        bind_strobe,
  output logic [15:0] bind_p,
  output logic [1:0]  bind_label,
  output logic        bind_no_context,
  output logic        bind_unresolved,
  output logic [23:0] bind_freq,
  output logic [11:0] bind_amp,
  output logic [23:0] bind_phase,

  output logic        early_strobe
);

  // time stamps
  logic [15:0] entry_p       [4];
  logic [1:0]  entry_label   [4];
  logic [3:0]  entry_owned;
  logic [3:0]  entry_context;
  logic [1:0]  head;
  logic [2:0]  count;
  logic [2:0]  untaken;

  // contexts
  logic [1:0]  busy;
  logic [1:0]  pending;
  logic [1:0]  context_entry [2];
  logic        engine_context;
  logic [23:0] context_freq  [2];
  logic [11:0] context_amp   [2];
  logic [23:0] context_phase [2];
  logic [1:0]  context_unresolved;
  logic        verdict_context;

  // slot events
  logic       bind_hit;
  logic       take_hit;
  logic       bind_wait;
  logic       take_wait;
  logic       bind_now;
  logic       take_now;
  logic [1:0] take_index;
  logic [1:0] write_index;

  assign take_index  = head + 2'(count - untaken);
  assign write_index = head + count[1:0];

  assign bind_hit = slot_strobe && (count != 3'd0) && (entry_p[head] == bind_target);
  assign take_hit = slot_strobe && (untaken != 3'd0) && (entry_p[take_index] == take_target);

  // A context released by a bind is free for a take in the same slot.
  logic [1:0] release_context;
  logic [1:0] free_context;
  logic       take_found;
  logic       take_context;
  logic       head_owned;
  logic       head_untaken;
  logic       push_accept;

  assign head_owned   = entry_owned[head];
  assign head_untaken = count == untaken;
  assign push_accept  = push && ((count != 3'd4) || bind_now);

  for (genvar c = 0; c < 2; c++) begin : g_free
    assign release_context[c] = bind_now && head_owned && (entry_context[head] == c[0]);
    assign free_context[c]    = !busy[c] || release_context[c];
  end

  assign take_found   = free_context[0] || free_context[1];
  assign take_context = !free_context[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_wait <= 1'b0;
      take_wait <= 1'b0;
      bind_now  <= 1'b0;
      take_now  <= 1'b0;
    end else if (path_clear) begin
      bind_wait <= 1'b0;
      take_wait <= 1'b0;
      bind_now  <= 1'b0;
      take_now  <= 1'b0;
    end else begin
      bind_wait <= bind_hit;
      take_wait <= take_hit;
      bind_now  <= bind_wait;
      take_now  <= take_wait;
    end
  end

  // queue pointers
  logic [2:0] count_next;
  logic [2:0] untaken_next;

  always_comb begin
    count_next   = count;
    untaken_next = untaken;
    if (push_accept) begin
      count_next   = count_next + 3'd1;
      untaken_next = untaken_next + 3'd1;
    end
    if (bind_now) begin
      count_next = count_next - 3'd1;
    end
    if (take_now || (bind_now && head_untaken)) begin
      untaken_next = untaken_next - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= '0;
      count   <= '0;
      untaken <= '0;
    end else if (path_clear) begin
      head    <= '0;
      count   <= '0;
      untaken <= '0;
    end else begin
      head    <= head + 2'(bind_now);
      count   <= count_next;
      untaken <= untaken_next;
    end
  end

  // entry storage
  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] stored_p;
    logic [1:0]  stored_label;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_accept && (write_index == 2'(e))),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored_p     <= '0;
        stored_label <= '0;
      end else begin
        stored_p     <= push_p;
        stored_label <= push_label;
      end
    end

    assign entry_p[e]     = stored_p;
    assign entry_label[e] = stored_label;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_owned[e]   <= 1'b0;
        entry_context[e] <= 1'b0;
      end else if (path_clear) begin
        entry_owned[e]   <= 1'b0;
        entry_context[e] <= 1'b0;
      end else if (take_now && (take_index == 2'(e))) begin
        entry_owned[e]   <= take_found;
        entry_context[e] <= take_context;
      end else if (push_accept && (write_index == 2'(e))) begin
        entry_owned[e]   <= 1'b0;
        entry_context[e] <= 1'b0;
      end
    end
  end

  // context state
  logic job_context;

  assign job_context = !pending[0];
  assign job_valid   = pending != 2'b00;
  assign job_p       = entry_p[context_entry[job_context]][9:0];
  assign job_freq    = context_freq[engine_context];

  for (genvar c = 0; c < 2; c++) begin : g_context
    logic taking;

    assign taking = take_now && take_found && (take_context == c[0]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        busy[c]          <= 1'b0;
        pending[c]       <= 1'b0;
        context_entry[c] <= '0;
      end else if (path_clear) begin
        busy[c]          <= 1'b0;
        pending[c]       <= 1'b0;
        context_entry[c] <= '0;
      end else if (taking) begin
        busy[c]          <= 1'b1;
        pending[c]       <= 1'b1;
        context_entry[c] <= take_index;
      end else if (release_context[c]) begin
        busy[c]    <= 1'b0;
        pending[c] <= 1'b0;
      end else if (job_accept && (job_context == c[0])) begin
        pending[c] <= 1'b0;
      end
    end

    pcu_est_context u_context (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_enable   (scan_enable),
      .freq_write    (freq_write && (engine_context == c[0])),
      .result_write  (result_write && (engine_context == c[0])),
      .freq_in       (est_angle),
      .amp_in        (est_amp),
      .phase_in      (est_angle),
      .verdict_write (verdict_write && (verdict_context == c[0])),
      .unresolved_in (est_unresolved),
      .freq          (context_freq[c]),
      .amp           (context_amp[c]),
      .phase         (context_phase[c]),
      .unresolved    (context_unresolved[c])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_context <= 1'b0;
    end else if (path_clear) begin
      engine_context <= 1'b0;
    end else if (job_accept) begin
      engine_context <= job_context;
    end
  end

  // The verdict lands after the next job may have been accepted, so it keeps
  // the context of its own result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_context <= 1'b0;
    end else if (result_write) begin
      verdict_context <= engine_context;
    end
  end

  assign square_factor = context_amp[verdict_context];

  // unresolved verdict, acted on ahead of the bind
  // The engine writes the verdict by p + 554, before this look at p + 561. A context holds a
  // peak from p + 400 to p + 700, so nine bits of the time stamp tell the held peaks apart.
  logic [3:0] entry_early;
  logic [1:0] early_match;
  logic       early_hit;
  logic       early_wait;

  for (genvar e = 0; e < 4; e++) begin : g_entry_early
    assign entry_early[e] = entry_p[e][8:0] == early_target;
  end

  for (genvar c = 0; c < 2; c++) begin : g_early
    assign early_match[c] = busy[c] && context_unresolved[c] && entry_early[context_entry[c]];
  end

  assign early_hit = slot_strobe && (early_match != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      early_wait   <= 1'b0;
      early_strobe <= 1'b0;
    end else if (path_clear) begin
      early_wait   <= 1'b0;
      early_strobe <= 1'b0;
    end else begin
      early_wait   <= early_hit;
      early_strobe <= early_wait;
    end
  end

  // bind request, zero estimate without a context
  logic head_context;

  assign head_context    = entry_context[head];
  assign bind_strobe     = bind_now;
  assign bind_p          = entry_p[head];
  assign bind_label      = entry_label[head];
  assign bind_no_context = !head_owned;
  assign bind_unresolved = head_owned && context_unresolved[head_context];
  assign bind_freq       = head_owned ? context_freq[head_context] : 24'd0;
  assign bind_amp        = head_owned ? context_amp[head_context] : 12'd0;
  assign bind_phase      = head_owned ? context_phase[head_context] : 24'd0;

endmodule
