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
  output logic [1:0]  det_label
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

  // correlator stream, the channels finish in different cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_channel <= 2'd0;
      y_value <= 16'd0;
      y_k <= 13'd0;
    end else if (path_clear) begin
      y_valid <= 1'b0;
      y_channel <= 2'd0;
      y_value <= 16'd0;
      y_k <= 13'd0;
    end else begin
      y_valid <= |fir_valid;
      for (int c = 0; c < 4; c++) begin
        if (fir_valid[c]) begin
          y_channel <= 2'(c);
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

endmodule
