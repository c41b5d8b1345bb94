module pcu_pair_test (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,

  input  logic        y_valid,
  input  logic [1:0]  y_channel,
  input  logic [15:0] y_value,
  input  logic [7:0]  y_index,

  input  logic        peak_valid,
  input  logic [1:0]  peak_channel,
  input  logic [7:0]  peak_q,
  input  logic [15:0] peak_y,
  input  logic [2:0]  peak_history,

  input  logic [15:0] cfg_threshold,
  input  logic [7:0]  cfg_alpha,

  output logic        label_valid,
  output logic [1:0]  label_channel,
  output logic [1:0]  label_value,

  input  logic        func_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm,
  output logic [63:0] history_dout
);

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    SQUARE,
    FETCH,
    WAIT,
    LOAD,
    TEST,
    CHECK
  } state_t;

  localparam logic [7:0] DELAY_1 = 8'd61;
  localparam logic [7:0] DELAY_2 = 8'd153;
  localparam logic [7:0] DELAY_3 = 8'd184;

  logic [3:0][21:0]   noise;
  logic signed [22:0] noise_step;
  logic [3:0]         collected;

  logic [3:0]       pending;
  logic [3:0][7:0]  pending_q;
  logic [3:0][15:0] pending_y;
  logic [3:0][15:0] pending_noise;
  logic [3:0][2:0]  pending_history;
  logic [3:0][15:0] pending_threshold;
  logic [3:0][7:0]  pending_alpha;

  state_t           state;
  logic [1:0]       channel;
  logic [7:0]       q;
  logic [15:0]      y_peak;
  logic [15:0]      level;
  logic [2:0]       history;
  logic [15:0]      threshold;
  logic [1:0]       delay_step;
  logic [15:0]      y_earlier;
  logic [35:0]      limit;
  logic [1:0]       next_channel;

  logic [23:0]      multiplicand;
  logic [15:0]      multiplier;
  logic [39:0]      product;
  logic [3:0]       bit_count;
  logic             multiplying;
  logic             multiply_start;
  logic [15:0]      multiply_by;

  logic             read_request;
  logic [7:0]       read_address;
  logic             write_now;
  logic             history_men;
  logic             history_wen;
  logic             history_ren;
  logic [7:0]       history_addr;
  logic [63:0]      history_din;
  logic [63:0]      history_capture;
  logic             wait_count;
  logic             earlier_stored;

  // noise level, N + (((y << 6) - N) >> 6)
  assign noise_step = $signed({1'b0, y_value, 6'd0}) - $signed({1'b0, noise[y_channel]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise <= '0;
    end else if (path_clear) begin
      noise <= '0;
    end else if (y_valid) begin
      noise[y_channel] <= 22'($signed({1'b0, noise[y_channel]}) + (noise_step >>> 6));
    end
  end

  // history word, written when all four channels have their value
  assign write_now = y_valid && ((collected | (4'd1 << y_channel)) == 4'hf);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collected <= 4'd0;
    end else if (path_clear) begin
      collected <= 4'd0;
    end else if (y_valid) begin
      collected <= write_now ? 4'd0 : (collected | (4'd1 << y_channel));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_din <= 64'd0;
    end else if (y_valid) begin
      // write constant slices, because a variable slice reaches the netlist as a select
      // from a negative offset, which the simulator reads as zero
      for (int c = 0; c < 4; c++) begin
        if (y_channel == 2'(c)) begin
          history_din[16 * c +: 16] <= y_value;
        end
      end
    end
  end

  // sram input registers, the write goes first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_men <= 1'b0;
      history_wen <= 1'b0;
      history_ren <= 1'b0;
      history_addr <= 8'd0;
    end else if (path_clear) begin
      history_men <= 1'b0;
      history_wen <= 1'b0;
      history_ren <= 1'b0;
    end else if (write_now) begin
      history_men <= 1'b1;
      history_wen <= 1'b1;
      history_ren <= 1'b0;
      history_addr <= y_index;
    end else if (read_request) begin
      history_men <= 1'b1;
      history_wen <= 1'b0;
      history_ren <= 1'b1;
      history_addr <= read_address;
    end else begin
      history_men <= 1'b0;
      history_wen <= 1'b0;
      history_ren <= 1'b0;
    end
  end

  pcu_sram_256x64 u_history (
    .clk       (clk),
    .men       (history_men && !func_hold),
    .wen       (history_wen),
    .ren       (history_ren),
    .addr      (history_addr),
    .din       (history_din),
    .dout      (history_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // read capture, nothing between the macro output and this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_capture <= 64'd0;
    end else begin
      history_capture <= history_dout;
    end
  end

  // peaks waiting for their label, at most one a channel
  always_comb begin
    next_channel = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (pending[c]) begin
        next_channel = 2'(c);
      end
    end
  end

  // The peak was decided a cycle before peak_valid, with the configuration of that cycle. A load
  // between the two must not reach the pair test of this peak. The copy is read only with
  // peak_valid, so it needs no reset.
  logic [15:0] decided_threshold;
  logic [7:0]  decided_alpha;

  always_ff @(posedge clk) begin
    decided_threshold <= cfg_threshold;
    decided_alpha <= cfg_alpha;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      pending_q <= '0;
      pending_y <= '0;
      pending_noise <= '0;
      pending_history <= '0;
      pending_threshold <= '0;
      pending_alpha <= '0;
    end else if (path_clear) begin
      pending <= 4'd0;
    end else begin
      if (state == IDLE && pending != 4'd0) begin
        pending[next_channel] <= 1'b0;
      end
      if (peak_valid) begin
        pending[peak_channel] <= 1'b1;
        pending_q[peak_channel] <= peak_q;
        pending_y[peak_channel] <= peak_y;
        pending_noise[peak_channel] <= noise[peak_channel][21:6];
        pending_history[peak_channel] <= peak_history;
        pending_threshold[peak_channel] <= decided_threshold;
        pending_alpha[peak_channel] <= decided_alpha;
      end
    end
  end

  // shift-and-add multiplier, 16 cycles from a start
  always_comb begin
    multiply_start = 1'b0;
    multiply_by = 16'd0;
    case (state)
      IDLE: begin
        multiply_start = pending != 4'd0;
        multiply_by = {8'd0, pending_alpha[next_channel]};
      end
      SCALE: begin
        multiply_start = !multiplying;
        multiply_by = level;
      end
      LOAD: begin
        multiply_start = 1'b1;
        multiply_by = earlier_stored ? history_capture[16 * channel +: 16] : 16'd0;
      end
      default: begin
        multiply_start = 1'b0;
        multiply_by = 16'd0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 40'd0;
      multiplier <= 16'd0;
      bit_count <= 4'd0;
      multiplying <= 1'b0;
    end else if (path_clear) begin
      product <= 40'd0;
      multiplier <= 16'd0;
      bit_count <= 4'd0;
      multiplying <= 1'b0;
    end else if (multiply_start) begin
      product <= 40'd0;
      multiplier <= multiply_by;
      bit_count <= 4'd0;
      multiplying <= 1'b1;
    end else if (multiplying) begin
      product <= {25'(product[39:16]) + (multiplier[0] ? 25'(multiplicand) : 25'd0), product[15:1]};
      multiplier <= {1'b0, multiplier[15:1]};
      bit_count <= bit_count + 4'd1;
      multiplying <= bit_count != 4'd15;
    end
  end

  // label sequence
  always_comb begin
    case (delay_step)
      2'd0: read_address = q - DELAY_1;
      2'd1: read_address = q - DELAY_2;
      default: read_address = q - DELAY_3;
    endcase
  end

  always_comb begin
    case (delay_step)
      2'd0: earlier_stored = history[0];
      2'd1: earlier_stored = history[1];
      default: earlier_stored = history[2];
    endcase
  end

  assign read_request = state == FETCH && earlier_stored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      channel <= 2'd0;
      q <= 8'd0;
      y_peak <= 16'd0;
      level <= 16'd0;
      history <= 3'd0;
      threshold <= 16'd0;
      multiplicand <= 24'd0;
      limit <= 36'd0;
      delay_step <= 2'd0;
      y_earlier <= 16'd0;
      wait_count <= 1'b0;
      label_valid <= 1'b0;
      label_channel <= 2'd0;
      label_value <= 2'd0;
    end else if (path_clear) begin
      state <= IDLE;
      label_valid <= 1'b0;
    end else begin
      label_valid <= 1'b0;
      case (state)
        IDLE: begin
          if (pending != 4'd0) begin
            state <= SCALE;
            channel <= next_channel;
            q <= pending_q[next_channel];
            y_peak <= pending_y[next_channel];
            level <= pending_noise[next_channel];
            history <= pending_history[next_channel];
            threshold <= pending_threshold[next_channel];
            multiplicand <= {8'd0, pending_noise[next_channel]};
          end
        end
        SCALE: begin
          if (!multiplying) begin
            state <= SQUARE;
            multiplicand <= product[23:0];
          end
        end
        SQUARE: begin
          if (!multiplying) begin
            state <= FETCH;
            limit <= product[39:4];
            multiplicand <= {8'd0, y_peak};
            delay_step <= 2'd0;
          end
        end
        FETCH: begin
          wait_count <= 1'b0;
          if (!earlier_stored) begin
            state <= LOAD;
          end else if (!write_now) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          wait_count <= 1'b1;
          if (wait_count) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= TEST;
          y_earlier <= multiply_by;
        end
        TEST: begin
          if (!multiplying) begin
            state <= CHECK;
          end
        end
        default: begin
          label_channel <= channel;
          if (y_earlier >= threshold && product > 40'(limit)) begin
            state <= IDLE;
            label_valid <= 1'b1;
            label_value <= delay_step + 2'd1;
          end else if (delay_step == 2'd2) begin
            state <= IDLE;
            label_valid <= 1'b1;
            label_value <= 2'd0;
          end else begin
            state <= FETCH;
            delay_step <= delay_step + 2'd1;
          end
        end
      endcase
    end
  end

endmodule
