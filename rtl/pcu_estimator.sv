module pcu_estimator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             path_clear,
  input  logic             scan_enable,

  input  logic             slot_valid,
  input  logic [1:0]       slot_channel,
  input  logic [15:0]      slot_index,

  input  logic             det_valid,
  input  logic [1:0]       det_channel,
  input  logic [15:0]      det_p,
  input  logic [1:0]       det_label,

  output logic [3:0]       est_rd_req,
  output logic [3:0][8:0]  est_rd_word,
  input  logic [3:0]       est_rd_grant,
  input  logic [3:0][47:0] est_rd_data,
  input  logic [3:0]       est_rd_data_valid,

  output logic             bind_valid,
  output logic [1:0]       bind_channel,
  output logic [15:0]      bind_p,
  output logic [1:0]       bind_label,
  output logic             bind_no_context,
  output logic             bind_unresolved,
  output logic [23:0]      bind_freq,
  output logic [11:0]      bind_amp,
  output logic [23:0]      bind_phase,

  output logic             early_valid
);

  // slot and detection registers
  // The targets are the time stamps whose take (p + 400), unresolved window
  // (p + 561) or bind (p + 700) falls on the channel's next slot, four cycles
  // ahead. Deciding one slot early leaves three cycles to act and register
  // the request.
  logic        slot_seen;
  logic [1:0]  slot_seen_channel;
  logic [15:0] bind_target;
  logic [15:0] take_target;
  logic [8:0]  early_target;
  logic        det_seen;
  logic [1:0]  det_seen_channel;
  logic [15:0] det_seen_p;
  logic [1:0]  det_seen_label;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seen         <= 1'b0;
      slot_seen_channel <= '0;
      bind_target       <= '0;
      take_target       <= '0;
      early_target      <= '0;
      det_seen          <= 1'b0;
      det_seen_channel  <= '0;
      det_seen_p        <= '0;
      det_seen_label    <= '0;
    end else if (path_clear) begin
      slot_seen         <= 1'b0;
      slot_seen_channel <= '0;
      bind_target       <= '0;
      take_target       <= '0;
      early_target      <= '0;
      det_seen          <= 1'b0;
      det_seen_channel  <= '0;
      det_seen_p        <= '0;
      det_seen_label    <= '0;
    end else begin
      slot_seen         <= slot_valid;
      slot_seen_channel <= slot_channel;
      bind_target       <= slot_index - 16'd699;
      take_target       <= slot_index - 16'd399;
      early_target      <= 9'(slot_index - 16'd560);
      det_seen          <= det_valid;
      det_seen_channel  <= det_channel;
      det_seen_p        <= det_p;
      det_seen_label    <= det_label;
    end
  end

  // channels
  logic [3:0]        strobe;
  logic [3:0]        early_strobe;
  logic [3:0][15:0]  channel_p;
  logic [3:0][1:0]   channel_label;
  logic [3:0]        channel_no_context;
  logic [3:0]        channel_unresolved;
  logic [3:0][23:0]  channel_freq;
  logic [3:0][11:0]  channel_amp;
  logic [3:0][23:0]  channel_phase;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    pcu_est_channel u_channel (
      .clk             (clk),
      .rst_n           (rst_n),
      .path_clear      (path_clear),
      .scan_enable     (scan_enable),
      .slot_strobe     (slot_seen && (slot_seen_channel == 2'(c))),
      .bind_target     (bind_target),
      .take_target     (take_target),
      .early_target    (early_target),
      .push            (det_seen && (det_seen_channel == 2'(c))),
      .push_p          (det_seen_p),
      .push_label      (det_seen_label),
      .rd_req          (est_rd_req[c]),
      .rd_word         (est_rd_word[c]),
      .rd_grant        (est_rd_grant[c]),
      .rd_data         (est_rd_data[c]),
      .rd_data_valid   (est_rd_data_valid[c]),
      .bind_strobe     (strobe[c]),
      .bind_p          (channel_p[c]),
      .bind_label      (channel_label[c]),
      .bind_no_context (channel_no_context[c]),
      .bind_unresolved (channel_unresolved[c]),
      .bind_freq       (channel_freq[c]),
      .bind_amp        (channel_amp[c]),
      .bind_phase      (channel_phase[c]),
      .early_strobe    (early_strobe[c])
    );
  end

  // bind request, at most one channel a cycle
  logic [1:0]  merged_channel;
  logic [15:0] merged_p;
  logic [1:0]  merged_label;
  logic        merged_no_context;
  logic        merged_unresolved;
  logic [23:0] merged_freq;
  logic [11:0] merged_amp;
  logic [23:0] merged_phase;

  always_comb begin
    merged_channel    = '0;
    merged_p          = '0;
    merged_label      = '0;
    merged_no_context = 1'b0;
    merged_unresolved = 1'b0;
    merged_freq       = '0;
    merged_amp        = '0;
    merged_phase      = '0;
    for (int c = 0; c < 4; c++) begin
      if (strobe[c]) begin
        merged_channel    = merged_channel | 2'(c);
        merged_p          = merged_p | channel_p[c];
        merged_label      = merged_label | channel_label[c];
        merged_no_context = merged_no_context | channel_no_context[c];
        merged_unresolved = merged_unresolved | channel_unresolved[c];
        merged_freq       = merged_freq | channel_freq[c];
        merged_amp        = merged_amp | channel_amp[c];
        merged_phase      = merged_phase | channel_phase[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bind_valid      <= 1'b0;
      bind_channel    <= '0;
      bind_p          <= '0;
      bind_label      <= '0;
      bind_no_context <= 1'b0;
      bind_unresolved <= 1'b0;
      bind_freq       <= '0;
      bind_amp        <= '0;
      bind_phase      <= '0;
    end else if (path_clear) begin
      bind_valid      <= 1'b0;
      bind_channel    <= '0;
      bind_p          <= '0;
      bind_label      <= '0;
      bind_no_context <= 1'b0;
      bind_unresolved <= 1'b0;
      bind_freq       <= '0;
      bind_amp        <= '0;
      bind_phase      <= '0;
    end else begin
      bind_valid      <= strobe != 4'd0;
      bind_channel    <= merged_channel;
      bind_p          <= merged_p;
      bind_label      <= merged_label;
      bind_no_context <= merged_no_context;
      bind_unresolved <= merged_unresolved;
      bind_freq       <= merged_freq;
      bind_amp        <= merged_amp;
      bind_phase      <= merged_phase;
    end
  end

  // unresolved peak ahead of its bind
  // The request leaves unregistered, in the cycle before the channel's slot, and the binder
  // registers it, so the wire between gets a cycle.
  assign early_valid = early_strobe != 4'd0;

endmodule
