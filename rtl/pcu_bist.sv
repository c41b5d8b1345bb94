module pcu_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        reset_released,
  input  logic        scan_enable,

  input  logic        bist_enable,
  input  logic [3:0]  bist_select,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_mask,
  output logic [63:0] bist_dout,
  output logic        bist_ready,

  output logic        sram_bist_en,
  output logic [8:0]  sram_bist_men,
  output logic        sram_bist_wen,
  output logic        sram_bist_ren,
  output logic [7:0]  sram_bist_addr,
  output logic [63:0] sram_bist_din,
  output logic [63:0] sram_bist_bm,
  output logic        func_hold,
  output logic        path_clear,
  input  logic [7:0][47:0] bank_dout,
  input  logic [63:0] history_dout
);

  typedef enum logic [2:0] {
    S_FUNCTIONAL,
    S_ENTER_BEFORE,
    S_ENTER_CHANGE,
    S_ENTER_AFTER,
    S_TEST,
    S_LEAVE_BEFORE,
    S_LEAVE_CHANGE,
    S_LEAVE_AFTER
  } state_t;

  state_t state;
  state_t state_next;
  logic   stopped;
  logic   reset_delayed_n;
  logic   sequencer_rst_n;

  logic        command_clk;
  logic [3:0]  select;
  logic        men;

  logic [8:0]  capture_enable;
  logic [3:0]  read_select;
  logic        read_valid;
  logic [3:0]  dout_select;
  logic        dout_valid;
  logic        dout_clk;
  logic [47:0] bank_capture [8];
  logic [63:0] history_capture;
  logic [63:0] dout_mux;

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      S_FUNCTIONAL:   state_next = bist_enable ? S_ENTER_BEFORE : S_FUNCTIONAL;
      S_ENTER_BEFORE: state_next = S_ENTER_CHANGE;
      S_ENTER_CHANGE: state_next = S_ENTER_AFTER;
      S_ENTER_AFTER:  state_next = bist_enable ? S_TEST : S_LEAVE_BEFORE;
      S_TEST:         state_next = bist_enable ? S_TEST : S_LEAVE_BEFORE;
      S_LEAVE_BEFORE: state_next = S_LEAVE_CHANGE;
      S_LEAVE_CHANGE: state_next = S_LEAVE_AFTER;
      S_LEAVE_AFTER:  state_next = S_FUNCTIONAL;
      default:        state_next = S_FUNCTIONAL;
    endcase
  end

  // The sequencer takes the reset two edges late, so that A_BIST_EN changes only after the
  // reset has held every SRAM enable low for a full cycle. The delay samples the reset
  // synchronizer's output, which equals rst_n outside scan test, so no reset net drives a D pin.
  pcu_sync u_reset_delay (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (reset_released),
    .q     (reset_delayed_n)
  );

  // scan test drives the reset from the pin
  assign sequencer_rst_n = test_mode ? rst_n : reset_delayed_n;

  always_ff @(posedge clk or negedge sequencer_rst_n) begin
    if (!sequencer_rst_n) begin
      state        <= S_FUNCTIONAL;
      stopped      <= 1'b0;
      sram_bist_en <= 1'b0;
    end else begin
      state        <= state_next;
      stopped      <= state_next != S_FUNCTIONAL;
      sram_bist_en <= state_next inside {S_ENTER_CHANGE, S_ENTER_AFTER, S_TEST, S_LEAVE_BEFORE};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_ready <= 1'b0;
    end else begin
      bist_ready <= state_next == S_TEST;
    end
  end

  assign func_hold  = stopped;
  assign path_clear = stopped;

  // boundary registers, loaded while commands are accepted
  pcu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (bist_ready),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      select         <= '0;
      sram_bist_wen  <= 1'b0;
      sram_bist_ren  <= 1'b0;
      sram_bist_addr <= '0;
      sram_bist_din  <= '0;
      sram_bist_bm   <= '0;
    end else begin
      select         <= bist_select;
      sram_bist_wen  <= bist_wen;
      sram_bist_ren  <= bist_ren;
      sram_bist_addr <= bist_addr;
      sram_bist_din  <= bist_din;
      sram_bist_bm   <= bist_mask;
    end
  end

  // the enable is on the free clock so that no stale command runs when
  // bist_ready rises again, and a command captured as bist_ready falls is dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 1'b0;
    end else begin
      men <= bist_men & bist_ready;
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_select
    assign sram_bist_men[k] = men & bist_ready & (select == 4'(k));
  end

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= '0;
      read_select    <= '0;
      read_valid     <= 1'b0;
      dout_select    <= '0;
      dout_valid     <= 1'b0;
    end else begin
      capture_enable <= sram_bist_men & {9{sram_bist_ren}};
      read_select    <= select;
      read_valid     <= |sram_bist_men & sram_bist_ren;
      dout_select    <= read_select;
      dout_valid     <= read_valid;
    end
  end

  // read data is captured beside each macro before the mux, because the
  // macro's clock-to-output leaves no time for a mux in the same cycle
  for (genvar k = 0; k < 8; k++) begin : g_bank_capture
    logic        capture_clk;
    logic [47:0] word;

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_enable[k]),
      .test_enable (scan_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= bank_dout[k];
      end
    end

    assign bank_capture[k] = word;
  end

  logic history_capture_clk;

  pcu_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (capture_enable[8]),
    .test_enable (scan_enable),
    .gated_clk   (history_capture_clk)
  );

  always_ff @(posedge history_capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_capture <= '0;
    end else begin
      history_capture <= history_dout;
    end
  end

  always_comb begin
    if (dout_select[3]) begin
      dout_mux = history_capture;
    end else begin
      dout_mux = {16'd0, bank_capture[dout_select[2:0]]};
    end
  end

  pcu_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (dout_valid),
    .test_enable (scan_enable),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else begin
      bist_dout <= dout_mux;
    end
  end

endmodule
