module pcu_delay_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             path_clear,

  input  logic             slot_valid,
  input  logic [1:0]       slot_channel,
  input  logic [15:0]      slot_index,
  input  logic             slot_sample,
  input  logic [11:0]      slot_i,
  input  logic [11:0]      slot_q,

  output logic             dl_valid,
  output logic             dl_sample,
  output logic [1:0]       dl_channel,
  output logic [15:0]      dl_index,
  output logic [11:0]      dl_i,
  output logic [11:0]      dl_q,

  input  logic [3:0]       est_rd_req,
  input  logic [3:0][8:0]  est_rd_word,
  output logic [3:0]       est_rd_grant,
  output logic [3:0][47:0] est_rd_data,
  output logic [3:0]       est_rd_data_valid,

  input  logic             func_hold,
  input  logic             bist_en,
  input  logic [7:0]       bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [7:0]       bist_addr,
  input  logic [47:0]      bist_din,
  input  logic [47:0]      bist_bm,
  output logic [7:0][47:0] bank_dout
);

  localparam logic [11:0] GAP_CODE = 12'h800;
  localparam logic [15:0] DELIVERY_OFFSET = 16'd1027;

  logic             entry_valid;
  logic [1:0]       entry_channel;
  logic [15:0]      entry_index;
  logic [23:0]      entry_sample;
  logic             middle_valid;
  logic [1:0]       middle_channel;
  logic [15:0]      middle_index;
  logic             late_valid;
  logic [1:0]       late_channel;
  logic [15:0]      late_index;

  logic [7:0]       stream_read;
  logic [7:0]       stream_write;
  logic [7:0]       stream_address;
  logic [7:0]       write_address;
  logic [2:0]       read_bank;
  logic [7:0]       read_address;

  logic [3:0]       est_take;
  logic [3:0]       est_half;
  logic [3:0]       est_half_1;
  logic [3:0]       est_half_2;
  logic [3:0]       est_half_3;
  logic [3:0]       est_granted_1;
  logic [3:0]       est_granted_2;

  logic [7:0]       bank_men;
  logic [7:0]       bank_wen;
  logic [7:0]       bank_ren;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][47:0] bank_din;
  logic [7:0][47:0] bank_capture;

  logic             filled;
  logic             filled_now;
  logic             first_half;
  logic [2:0]       deliver_bank;
  logic [47:0]      deliver_word;
  logic [23:0]      deliver_sample;
  logic [3:0][23:0] second_half;
  logic             deliver_valid;
  logic             deliver_gap;

  // slot entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_channel <= 2'd0;
      entry_index <= 16'd0;
      entry_sample <= 24'd0;
    end else if (path_clear) begin
      entry_valid <= 1'b0;
      entry_channel <= 2'd0;
      entry_index <= 16'd0;
      entry_sample <= 24'd0;
    end else begin
      entry_valid <= slot_valid;
      entry_channel <= slot_channel;
      entry_index <= slot_index;
      entry_sample <= slot_sample ? {slot_i, slot_q} : {GAP_CODE, 12'd0};
    end
  end

  // slot of three cycles ago
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_channel <= 2'd0;
      middle_index <= 16'd0;
      late_valid <= 1'b0;
      late_channel <= 2'd0;
      late_index <= 16'd0;
    end else if (path_clear) begin
      middle_valid <= 1'b0;
      middle_channel <= 2'd0;
      middle_index <= 16'd0;
      late_valid <= 1'b0;
      late_channel <= 2'd0;
      late_index <= 16'd0;
    end else begin
      middle_valid <= entry_valid;
      middle_channel <= entry_channel;
      middle_index <= entry_index;
      late_valid <= middle_valid;
      late_channel <= middle_channel;
      late_index <= middle_index;
    end
  end

  // stream schedule
  // slot n + 2 of a channel, seen here three cycles late, orders the read of word (n, n + 1)
  // at the next edge and its overwrite one edge later, so that the old samples leave 16 and
  // 20 cycles after the slots of n + 1024 and n + 1025.
  assign read_bank = {late_channel, !late_index[1]};
  assign read_address = late_index[9:2] - {7'd0, !late_index[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_read <= 8'd0;
      stream_address <= 8'd0;
      stream_write <= 8'd0;
      write_address <= 8'd0;
    end else if (path_clear) begin
      stream_read <= 8'd0;
      stream_address <= 8'd0;
      stream_write <= 8'd0;
      write_address <= 8'd0;
    end else begin
      stream_read <= 8'd0;
      if (late_valid && !late_index[0]) begin
        stream_read[read_bank] <= 1'b1;
      end
      stream_address <= read_address;
      stream_write <= stream_read;
      write_address <= stream_address;
    end
  end

  // estimator reads in free slots
  // the grant is combinational and ends in the estimator's request registers, which lets a
  // channel read a word every cycle. keep the free-slot logic in front of it short.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      est_half[c] = est_rd_word[c][0];
      est_take[c] = est_rd_req[c] && !path_clear
                    && !stream_read[2 * c + int'(est_half[c])]
                    && !stream_write[2 * c + int'(est_half[c])];
    end
  end

  assign est_rd_grant = est_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_granted_1 <= 4'd0;
      est_granted_2 <= 4'd0;
      est_rd_data_valid <= 4'd0;
      est_half_1 <= 4'd0;
      est_half_2 <= 4'd0;
      est_half_3 <= 4'd0;
    end else if (path_clear) begin
      est_granted_1 <= 4'd0;
      est_granted_2 <= 4'd0;
      est_rd_data_valid <= 4'd0;
      est_half_1 <= 4'd0;
      est_half_2 <= 4'd0;
      est_half_3 <= 4'd0;
    end else begin
      est_granted_1 <= est_take;
      est_granted_2 <= est_granted_1;
      est_rd_data_valid <= est_granted_2;
      est_half_1 <= est_half;
      est_half_2 <= est_half_1;
      est_half_3 <= est_half_2;
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      est_rd_data[c] = est_half_3[c] ? bank_capture[2 * c + 1] : bank_capture[2 * c];
    end
  end

  // sram input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= 8'd0;
      bank_wen <= 8'd0;
      bank_ren <= 8'd0;
      bank_addr <= '0;
    end else if (path_clear) begin
      bank_men <= 8'd0;
      bank_wen <= 8'd0;
      bank_ren <= 8'd0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (stream_read[b]) begin
          bank_men[b] <= 1'b1;
          bank_wen[b] <= 1'b0;
          bank_ren[b] <= 1'b1;
          bank_addr[b] <= stream_address;
        end else if (stream_write[b]) begin
          bank_men[b] <= 1'b1;
          bank_wen[b] <= 1'b1;
          bank_ren[b] <= 1'b0;
          bank_addr[b] <= write_address;
        end else if (est_take[b / 2] && est_half[b / 2] == b[0]) begin
          bank_men[b] <= 1'b1;
          bank_wen[b] <= 1'b0;
          bank_ren[b] <= 1'b1;
          bank_addr[b] <= est_rd_word[b / 2][8:1];
        end else begin
          bank_men[b] <= 1'b0;
          bank_wen[b] <= 1'b0;
          bank_ren[b] <= 1'b0;
        end
      end
    end
  end

  // word pairing straight into the write data registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_din <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (entry_valid && entry_channel == 2'(b / 2) && entry_index[1] == b[0]) begin
          if (entry_index[0]) begin
            bank_din[b][23:0] <= entry_sample;
          end else begin
            bank_din[b][47:24] <= entry_sample;
          end
        end
      end
    end
  end

  // sram banks
  pcu_sram_256x48 u_bank_0 (
    .clk       (clk),
    .men       (bank_men[0] && !func_hold),
    .wen       (bank_wen[0]),
    .ren       (bank_ren[0]),
    .addr      (bank_addr[0]),
    .din       (bank_din[0]),
    .dout      (bank_dout[0]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_1 (
    .clk       (clk),
    .men       (bank_men[1] && !func_hold),
    .wen       (bank_wen[1]),
    .ren       (bank_ren[1]),
    .addr      (bank_addr[1]),
    .din       (bank_din[1]),
    .dout      (bank_dout[1]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_2 (
    .clk       (clk),
    .men       (bank_men[2] && !func_hold),
    .wen       (bank_wen[2]),
    .ren       (bank_ren[2]),
    .addr      (bank_addr[2]),
    .din       (bank_din[2]),
    .dout      (bank_dout[2]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_3 (
    .clk       (clk),
    .men       (bank_men[3] && !func_hold),
    .wen       (bank_wen[3]),
    .ren       (bank_ren[3]),
    .addr      (bank_addr[3]),
    .din       (bank_din[3]),
    .dout      (bank_dout[3]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_4 (
    .clk       (clk),
    .men       (bank_men[4] && !func_hold),
    .wen       (bank_wen[4]),
    .ren       (bank_ren[4]),
    .addr      (bank_addr[4]),
    .din       (bank_din[4]),
    .dout      (bank_dout[4]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_5 (
    .clk       (clk),
    .men       (bank_men[5] && !func_hold),
    .wen       (bank_wen[5]),
    .ren       (bank_ren[5]),
    .addr      (bank_addr[5]),
    .din       (bank_din[5]),
    .dout      (bank_dout[5]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_6 (
    .clk       (clk),
    .men       (bank_men[6] && !func_hold),
    .wen       (bank_wen[6]),
    .ren       (bank_ren[6]),
    .addr      (bank_addr[6]),
    .din       (bank_din[6]),
    .dout      (bank_dout[6]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  pcu_sram_256x48 u_bank_7 (
    .clk       (clk),
    .men       (bank_men[7] && !func_hold),
    .wen       (bank_wen[7]),
    .ren       (bank_ren[7]),
    .addr      (bank_addr[7]),
    .din       (bank_din[7]),
    .dout      (bank_dout[7]),
    .bist_en   (bist_en),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  // read capture, nothing between the macro output and this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_capture <= '0;
    end else begin
      bank_capture <= bank_dout;
    end
  end

  // delivery
  assign filled_now = late_valid && late_index == DELIVERY_OFFSET;
  assign first_half = late_index[0];
  assign deliver_bank = {late_channel, !late_index[1]};
  assign deliver_word = bank_capture[deliver_bank];
  assign deliver_sample = first_half ? deliver_word[47:24] : second_half[3];
  assign deliver_valid = late_valid && (filled || filled_now);
  assign deliver_gap = deliver_sample[23:12] == GAP_CODE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else if (path_clear) begin
      filled <= 1'b0;
    end else begin
      filled <= filled || filled_now;
    end
  end

  // second sample of a word, four cycles after the first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_half <= '0;
    end else begin
      second_half <= {second_half[2:0], deliver_word[23:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dl_valid <= 1'b0;
      dl_sample <= 1'b0;
      dl_channel <= 2'd0;
      dl_index <= 16'd0;
      dl_i <= 12'd0;
      dl_q <= 12'd0;
    end else if (path_clear) begin
      dl_valid <= 1'b0;
      dl_sample <= 1'b0;
      dl_channel <= 2'd0;
      dl_index <= 16'd0;
      dl_i <= 12'd0;
      dl_q <= 12'd0;
    end else begin
      dl_valid <= deliver_valid;
      dl_sample <= deliver_valid && !deliver_gap;
      dl_channel <= late_channel;
      dl_index <= late_index - DELIVERY_OFFSET;
      if (deliver_valid && !deliver_gap) begin
        dl_i <= deliver_sample[23:12];
        dl_q <= deliver_sample[11:0];
      end else begin
        dl_i <= 12'd0;
        dl_q <= 12'd0;
      end
    end
  end

endmodule
