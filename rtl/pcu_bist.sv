module pcu_bist (
  input  logic        clk,
  input  logic        rst_n,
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

  output logic             sram_bist_en,
  output logic [8:0]       sram_bist_men,
  output logic [1:0]       delay_bist_wen,
  output logic [1:0]       delay_bist_ren,
  output logic [1:0][7:0]  delay_bist_addr,
  output logic [1:0][47:0] delay_bist_din,
  output logic [1:0][47:0] delay_bist_bm,
  output logic             history_bist_wen,
  output logic             history_bist_ren,
  output logic [7:0]       history_bist_addr,
  output logic [63:0]      history_bist_din,
  output logic [63:0]      history_bist_bm,
  output logic             func_hold,
  output logic             path_clear,
  input  logic [7:0][47:0] bank_dout,
  input  logic [63:0]      history_dout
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
  logic   testing;
  logic   stopped;

  logic        command_clk;
  logic        command_men;
  logic [3:0]  command_select;
  logic        command_wen;
  logic        command_ren;
  logic [7:0]  command_addr;
  logic [63:0] command_din;
  logic [63:0] command_mask;

  logic [8:0]  capture_enable;
  logic        column_read;
  logic [3:0]  column_select;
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

  assign testing = state_next == S_TEST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= S_FUNCTIONAL;
      stopped      <= 1'b0;
      sram_bist_en <= 1'b0;
      bist_ready   <= 1'b0;
    end else begin
      state        <= state_next;
      stopped      <= state_next != S_FUNCTIONAL;
      sram_bist_en <= state_next inside {S_ENTER_CHANGE, S_ENTER_AFTER, S_TEST, S_LEAVE_BEFORE};
      bist_ready   <= testing;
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
      command_select <= '0;
      command_wen    <= 1'b0;
      command_ren    <= 1'b0;
      command_addr   <= '0;
      command_din    <= '0;
      command_mask   <= '0;
    end else begin
      command_select <= bist_select;
      command_wen    <= bist_wen;
      command_ren    <= bist_ren;
      command_addr   <= bist_addr;
      command_din    <= bist_din;
      command_mask   <= bist_mask;
    end
  end

  // the enable is on the free clock, so that a command runs once and none is left over when
  // bist_ready rises again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_men <= 1'b0;
    end else begin
      command_men <= bist_men & bist_ready;
    end
  end

  // column stage, 0 west (banks 0 to 3), 1 east (banks 4 to 7), 2 history
  // every SRAM column has its own copy of the command registers, to be placed beside it, because
  // the farthest BIST pins lie about 2.5 mm from the boundary registers
  for (genvar c = 0; c < 3; c++) begin : g_column
    localparam int FIRST = 4 * c;
    localparam int BANKS = c < 2 ? 4 : 1;
    localparam int WIDTH = c < 2 ? 48 : 64;

    logic [BANKS-1:0] selected;
    logic             column_clk;
    logic             ready;
    logic [BANKS-1:0] men;
    logic             wen;
    logic             ren;
    logic [7:0]       addr;
    logic [WIDTH-1:0] din;
    logic [WIDTH-1:0] mask;
    logic [BANKS-1:0] enable;
    logic [BANKS-1:0] capture;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign selected[b] = command_men && command_select == 4'(FIRST + b);
    end

    pcu_clock_gate u_gate (
      .clk         (clk),
      .enable      (|selected),
      .test_enable (scan_enable),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk or negedge rst_n) begin
      if (!rst_n) begin
        wen  <= 1'b0;
        ren  <= 1'b0;
        addr <= '0;
        din  <= '0;
        mask <= '0;
      end else begin
        wen  <= command_wen;
        ren  <= command_ren;
        addr <= command_addr;
        din  <= command_din[WIDTH-1:0];
        mask <= command_mask[WIDTH-1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready   <= 1'b0;
        men     <= '0;
        capture <= '0;
      end else begin
        ready   <= testing;
        men     <= selected;
        capture <= enable & {BANKS{ren}};
      end
    end

    // the enables pass a gate after the registers, with the column's own copy of bist_ready, so
    // that a command in this stage is dropped at the edge where bist_enable is sampled low
    assign enable = men & {BANKS{ready}};
    assign sram_bist_men[FIRST +: BANKS] = enable;
    assign capture_enable[FIRST +: BANKS] = capture;

    if (c < 2) begin : g_delay
      assign delay_bist_wen[c]  = wen;
      assign delay_bist_ren[c]  = ren;
      assign delay_bist_addr[c] = addr;
      assign delay_bist_din[c]  = din;
      assign delay_bist_bm[c]   = mask;
    end else begin : g_history
      assign history_bist_wen  = wen;
      assign history_bist_ren  = ren;
      assign history_bist_addr = addr;
      assign history_bist_din  = din;
      assign history_bist_bm   = mask;
    end
  end

  // read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_read   <= 1'b0;
      column_select <= '0;
      read_valid    <= 1'b0;
      read_select   <= '0;
      dout_valid    <= 1'b0;
      dout_select   <= '0;
    end else begin
      column_read   <= command_men & command_ren & (command_select < 4'd9);
      column_select <= command_select;
      read_valid    <= column_read & bist_ready;
      read_select   <= column_select;
      dout_valid    <= read_valid;
      dout_select   <= read_select;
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
