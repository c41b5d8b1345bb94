module pcu_est_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,

  input  logic        job_valid,
  input  logic [9:0]  job_p,
  input  logic [23:0] job_freq,
  output logic        job_accept,
  output logic        active,

  output logic        freq_write,
  output logic        result_write,
  output logic [23:0] angle,
  output logic [11:0] amplitude,
  input  logic [11:0] square_factor,
  output logic        verdict_write,
  output logic        unresolved,

  output logic        rd_req,
  output logic [8:0]  rd_word,
  input  logic        rd_grant,
  input  logic [47:0] rd_data,
  input  logic        rd_data_valid
);

  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    VECTOR,
    SCALE
  } state_t;

  state_t      state;
  logic        second_pass;
  logic        odd;
  logic [8:0]  first_word;
  logic [7:0]  words_left;
  logic [47:0] word;
  logic        word_full;
  logic        word_half;
  logic [47:0] spare         [2];
  logic [1:0]  spare_count;
  logic [1:0]  in_flight;
  logic [8:0]  position;
  logic [23:0] theta;
  logic        prime;

  logic [22:0] coherence;
  logic [23:0] product;
  logic [3:0]  square_step;
  logic        squaring;
  logic        square_done;

  logic        datapath_busy;
  logic        term_valid;
  logic [23:0] term_re;
  logic [23:0] term_im;
  logic        cordic_done;
  logic [22:0] magnitude;

  // window p - 128 .. p + 127, one more word when p is odd
  logic [8:0] window_start;

  assign window_start = job_p[9:1] - 9'd64;

  // even sample in the upper half of a word
  logic        emit;
  logic        last;
  logic        in_window;
  logic        accumulate;
  logic [23:0] sample;

  assign emit       = (state == READ) && word_full;
  assign last       = emit && (position == {odd, {8{!odd}}});
  assign in_window  = !position[8];
  assign accumulate = in_window && (second_pass || (position[7:0] != 8'd0));
  assign sample     = word_half ? word[23:0] : word[47:24];

  assign job_accept   = (state == IDLE) && job_valid;
  assign active       = (state != IDLE) || squaring || square_done;
  assign freq_write   = (state == VECTOR) && cordic_done && !second_pass;
  assign result_write = (state == SCALE) && cordic_done;

  logic sum_reset;
  logic vector_start;
  logic scale_start;

  // The angle register runs one in-window sample ahead of the emitted
  // sample, because the datapath holds the sine and cosine a sample early.
  logic angle_load;

  assign angle_load = prime || (emit && second_pass && in_window);

  assign sum_reset    = job_accept || freq_write;
  assign vector_start = (state == DRAIN) && !datapath_busy;
  assign scale_start  = (state == VECTOR) && cordic_done && second_pass;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      second_pass <= 1'b0;
      odd         <= 1'b0;
      first_word  <= '0;
    end else if (path_clear) begin
      state       <= IDLE;
      second_pass <= 1'b0;
      odd         <= 1'b0;
      first_word  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (job_valid) begin
            state       <= READ;
            second_pass <= 1'b0;
            odd         <= job_p[0];
            first_word  <= window_start;
          end
        end
        READ: begin
          if (last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!datapath_busy) begin
            state <= VECTOR;
          end
        end
        VECTOR: begin
          if (cordic_done) begin
            state       <= second_pass ? SCALE : READ;
            second_pass <= 1'b1;
          end
        end
        SCALE: begin
          if (cordic_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // word buffer
  // Words wait in two spare registers while the word register still holds
  // a sample. Up to three words are requested ahead, so that a request
  // held back by a busy bank slot is made up later.
  logic       granted;
  logic       word_free;
  logic       shift_spare;
  logic       load_data;
  logic       push_data;
  logic [1:0] spare_left;
  logic       word_full_next;
  logic [1:0] spare_count_next;
  logic [1:0] in_flight_next;
  logic [2:0] ahead_next;
  logic [7:0] words_left_next;
  logic       request_next;

  assign granted          = rd_req && rd_grant;
  assign word_free        = !word_full || (emit && word_half);
  assign shift_spare      = word_free && (spare_count != 2'd0);
  assign load_data        = word_free && (spare_count == 2'd0) && rd_data_valid;
  assign push_data        = rd_data_valid && !load_data;
  assign spare_left       = spare_count - 2'(shift_spare);
  assign word_full_next   = shift_spare || load_data || !word_free;
  assign spare_count_next = spare_left + 2'(push_data);
  assign in_flight_next   = in_flight + 2'(granted) - 2'(rd_data_valid);
  assign ahead_next       = 3'(word_full_next) + 3'(spare_count_next) + 3'(in_flight_next);
  assign words_left_next  = words_left - 8'(granted);
  assign request_next     = (rd_req && !rd_grant) || ((state == READ) && (words_left_next != 8'd0) && (ahead_next <= 3'd3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req     <= 1'b0;
      rd_word    <= '0;
      words_left <= '0;
      in_flight  <= '0;
    end else if (path_clear) begin
      rd_req     <= 1'b0;
      rd_word    <= '0;
      words_left <= '0;
      in_flight  <= '0;
    end else begin
      rd_req    <= request_next;
      in_flight <= in_flight_next;
      if (job_accept) begin
        rd_word    <= window_start;
        words_left <= {7'b1000000, job_p[0]};
      end else if (freq_write) begin
        rd_word    <= first_word;
        words_left <= {7'b1000000, odd};
      end else if (granted) begin
        rd_word    <= rd_word + 9'd1;
        words_left <= words_left_next;
      end
    end
  end

  // word register and sample position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word        <= '0;
      word_full   <= 1'b0;
      word_half   <= 1'b0;
      spare[0]    <= '0;
      spare[1]    <= '0;
      spare_count <= '0;
      position    <= '0;
      theta       <= '0;
      prime       <= 1'b0;
    end else if (path_clear) begin
      word        <= '0;
      word_full   <= 1'b0;
      word_half   <= 1'b0;
      spare[0]    <= '0;
      spare[1]    <= '0;
      spare_count <= '0;
      position    <= '0;
      theta       <= '0;
      prime       <= 1'b0;
    end else begin
      prime       <= freq_write;
      word_full   <= word_full_next;
      spare_count <= spare_count_next;
      if (shift_spare) begin
        word      <= spare[0];
        word_half <= 1'b0;
      end else if (load_data) begin
        word      <= rd_data;
        word_half <= 1'b0;
      end else if (emit) begin
        word_half <= !word_half;
      end
      if (push_data && (spare_left == 2'd0)) begin
        spare[0] <= rd_data;
      end else if (shift_spare) begin
        spare[0] <= spare[1];
      end
      if (push_data && (spare_left == 2'd1)) begin
        spare[1] <= rd_data;
      end
      if (job_accept) begin
        position <= {9{job_p[0]}};
      end else if (freq_write) begin
        position <= {9{odd}};
      end else if (emit) begin
        position <= position + 9'd1;
      end
      if (freq_write) begin
        theta <= -{angle[16:0], 7'd0};
      end else if (angle_load) begin
        theta <= theta + job_freq;
      end
    end
  end

  pcu_est_datapath u_datapath (
    .clk               (clk),
    .rst_n             (rst_n),
    .path_clear        (path_clear),
    .second_pass       (second_pass),
    .sample_valid      (emit),
    .sample_accumulate (accumulate),
    .sample            (sample),
    .angle_load        (angle_load),
    .angle_index       (theta[23:14]),
    .template_index    (position[7:0]),
    .busy              (datapath_busy),
    .term_valid        (term_valid),
    .term_re           (term_re),
    .term_im           (term_im)
  );

  pcu_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .path_clear   (path_clear),
    .sum_reset    (sum_reset),
    .add_valid    (term_valid),
    .add_re       (term_re),
    .add_im       (term_im),
    .vector_start (vector_start),
    .scale_start  (scale_start),
    .done         (cordic_done),
    .angle        (angle),
    .amplitude    (amplitude),
    .magnitude    (magnitude)
  );

  // lag magnitude of pass 1 against the amplitude squared
  // x holds the magnitude only in the cycle of freq_write, because sum_reset clears it next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coherence <= '0;
    end else if (freq_write) begin
      coherence <= magnitude;
    end
  end

  // shift-add squarer, the multiplier shifts out of the low half
  // The multiplicand is the amplitude as the context stored it with result_write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else if (result_write) begin
      product <= {12'd0, amplitude};
    end else begin
      product <= {{1'b0, product[23:12]} + {1'b0, product[0] ? square_factor : 12'd0}, product[11:1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_step <= '0;
      squaring    <= 1'b0;
      square_done <= 1'b0;
    end else if (path_clear) begin
      square_step <= '0;
      squaring    <= 1'b0;
      square_done <= 1'b0;
    end else begin
      square_done <= squaring && (square_step == 4'd11);
      if (result_write) begin
        square_step <= '0;
        squaring    <= 1'b1;
      end else if (squaring) begin
        square_step <= square_step + 4'd1;
        if (square_step == 4'd11) begin
          squaring <= 1'b0;
        end
      end
    end
  end

  assign verdict_write = square_done;
  assign unresolved    = {1'b0, coherence} > product;

endmodule
