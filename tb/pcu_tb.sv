`timescale 1ns/1ps

module pcu_tb;

  localparam int LATENCY = 4128;
  localparam int MAX_LINES = 1 << 18;
  localparam int MAX_REPORTS = 4096;
  localparam int MAX_TRANSFERS = 64;
  localparam int MAX_COMMANDS = 512;
  localparam int MAX_PULSES = 256;

  // inputs change this long after a rising edge, outputs are sampled shortly after it
  localparam real DRIVE_DELAY = 1.0;
  localparam real OUTPUT_DELAY = 0.5;
  localparam real FABRIC_PERIOD = 16.666;
  localparam real FABRIC_SETTLE = 0.5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_ALPHA = 12'h00C;
  localparam logic [11:0] ADDR_LANE_MASK = 12'h010;
  localparam logic [11:0] ADDR_RECORD_LIMIT = 12'h014;
  localparam logic [11:0] ADDR_UPDATE = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h020;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h024;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h028;
  localparam logic [11:0] ADDR_ORDER_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_LOST_COUNT = 12'h030;
  localparam logic [11:0] ADDR_REPORT0 = 12'h034;
  localparam logic [11:0] ADDR_REPORT1 = 12'h038;
  localparam logic [11:0] ADDR_REPORT2 = 12'h03C;
  localparam logic [11:0] ADDR_RECORD_SELECT = 12'h040;
  localparam logic [11:0] ADDR_RECORD0 = 12'h044;
  localparam logic [11:0] ADDR_RECORD1 = 12'h048;
  localparam logic [11:0] ADDR_RECORD2 = 12'h04C;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h7F0;

  localparam logic [31:0] ID_VALUE = 32'h5043_5501;
  localparam logic [31:0] STATUS_UPDATE_BUSY = 32'h1;
  localparam logic [31:0] STATUS_SAMPLE_DOWN = 32'h2;
  localparam logic [31:0] STATUS_RECORD_READY = 32'h4;
  localparam logic [31:0] IRQ_REPORT = 32'h1;
  localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
  localparam logic [31:0] IRQ_ORDER = 32'h4;
  localparam logic [31:0] IRQ_LOST = 32'h8;

  // config.hex word order
  localparam int CFG_CONTROL = 0;
  localparam int CFG_THRESHOLD = 1;
  localparam int CFG_ALPHA = 2;
  localparam int CFG_LANE_MASK = 3;
  localparam int CFG_RECORD_LIMIT = 4;
  localparam int CFG_SLOTS = 5;
  localparam int CFG_REPORTS = 6;
  localparam int CFG_OVERFLOWS = 7;
  localparam int CFG_ORDER_ERRORS = 8;
  localparam int CFG_OVERLAP = 9;
  localparam int CFG_LANES = 10;
  localparam int CFG_WORDS = 11;

  // dut ports
  logic        sample_clk;
  logic        sample_rst_n;
  logic        sample_in_valid;
  logic [1:0]  sample_in_channel;
  logic [11:0] sample_in_i;
  logic [11:0] sample_in_q;
  logic        sample_out_valid;
  logic [1:0]  sample_out_channel;
  logic [11:0] sample_out_i;
  logic [11:0] sample_out_q;
  logic        sample_out_blank;
  logic        fabric_clk;
  logic        fabric_rst_n;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        bist_enable;
  logic [3:0]  bist_select;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_mask;
  logic [63:0] bist_dout;
  logic        bist_ready;
  logic        scan_enable;
  logic        test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // pcu is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  pcu dut (
    .sample_clk         (sample_clk),
    .sample_rst_n       (sample_rst_n),
    .sample_in_valid    (sample_in_valid),
    .sample_in_channel  (sample_in_channel),
    .sample_in_i        (sample_in_i),
    .sample_in_q        (sample_in_q),
    .sample_out_valid   (sample_out_valid),
    .sample_out_channel (sample_out_channel),
    .sample_out_i       (sample_out_i),
    .sample_out_q       (sample_out_q),
    .sample_out_blank   (sample_out_blank),
    .fabric_clk         (fabric_clk),
    .fabric_rst_n       (fabric_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .bist_enable        (bist_enable),
    .bist_select        (bist_select),
    .bist_men           (bist_men),
    .bist_wen           (bist_wen),
    .bist_ren           (bist_ren),
    .bist_addr          (bist_addr),
    .bist_din           (bist_din),
    .bist_mask          (bist_mask),
    .bist_dout          (bist_dout),
    .bist_ready         (bist_ready),
    .scan_enable        (scan_enable),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // clocks
  real sample_period = 6.1094;
  int sample_edge = 0;

  initial begin
    sample_clk = 1'b0;
    void'($value$plusargs("period_ns=%f", sample_period));
    forever begin
      #(sample_period / 2.0);
      sample_clk = ~sample_clk;
    end
  end

  // A run can hold fabric_clk low from its next falling edge and raise it a fixed time after a
  // chosen sample edge, so that the two clocks meet in the same phase every time it does.
  localparam real FABRIC_RESTART_DELAY = 1.0;

  int fabric_restart_edge = -1;
  bit fabric_restart_late = 0;

  initial begin
    fabric_clk = 1'b0;
    #2.345;
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = ~fabric_clk;
      if (fabric_clk == 1'b0 && fabric_restart_edge >= 0) begin
        if (sample_edge >= fabric_restart_edge)
          fabric_restart_late = 1;
        wait (sample_edge >= fabric_restart_edge);
        #(FABRIC_RESTART_DELAY);
        fabric_restart_edge = -1;
        fabric_clk = 1'b1;
      end
    end
  end

  always @(posedge sample_clk) sample_edge = sample_edge + 1;

  // failures and the end of a run
  int errors = 0;
  int error_limit = 4;
  bit finish_request = 0;

  initial begin : finisher
    void'($value$plusargs("error_limit=%d", error_limit));
    wait (finish_request || errors >= error_limit);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  end

  task automatic finish_run();
    finish_request = 1;
    forever @(posedge sample_clk);
  endtask

  function automatic void fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] actual, input logic [63:0] wanted);
    if (actual !== wanted)
      fail($sformatf("%s: expected %h, read %h", what, wanted, actual));
  endfunction

  // a hung run ends here
  int watchdog_edges = 400000;

  always @(posedge sample_clk) begin
    if (sample_edge > watchdog_edges) begin
      $display("watchdog expired after %0d sample cycles", sample_edge);
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  // case files
  logic [31:0] stimulus [MAX_LINES];
  logic [31:0] expected [MAX_LINES];
  logic [31:0] report_words [3 * MAX_REPORTS];
  logic [31:0] case_config [CFG_WORDS];
  logic [31:0] clean [MAX_LINES];
  logic [31:0] pulse_words [2 + 3 * MAX_PULSES];
  int case_pulses = 0;
  int residual_limit = 0;
  string case_name = "";
  int case_lines = 0;
  int case_reports = 0;
  int lanes = 0;
  logic [31:0] lane_mask_all = 0;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  bit load_request = 0;
  string load_name = "";

  task automatic load_case(input string name);
    load_name = name;
    load_request = 1;
    wait (!load_request);
  endtask

  initial begin : case_loader
    string folder;
    forever begin
      wait (load_request);
      folder = {"tests/cases/", load_name, "/"};
      case_name = load_name;
      foreach (case_config[index])
        case_config[index] = 32'hFFFF_FFFF;
      if (!file_exists({folder, "config.hex"}) || !file_exists({folder, "stimulus.hex"}) ||
          !file_exists({folder, "expected.hex"}) || !file_exists({folder, "reports.hex"}) ||
          !file_exists({folder, "clean.hex"}) || !file_exists({folder, "pulses.hex"})) begin
        fail($sformatf("case %s is missing a file in %s", case_name, folder));
        finish_run();
      end
      $readmemh({folder, "config.hex"}, case_config);
      if (case_config[CFG_WORDS - 1] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: config.hex has fewer than %0d words", case_name, CFG_WORDS));
        finish_run();
      end
      case_lines = case_config[CFG_SLOTS];
      case_reports = case_config[CFG_REPORTS];
      if (case_lines < 1 || case_lines > MAX_LINES || case_reports < 0 || case_reports > MAX_REPORTS) begin
        fail($sformatf("case %s: %0d slots and %0d reports are out of the bench's range", case_name, case_lines, case_reports));
        finish_run();
      end

      // a short file leaves the marker in place
      stimulus[case_lines - 1] = 32'hFFFF_FFFF;
      expected[case_lines - 1] = 32'hFFFF_FFFF;
      $readmemh({folder, "stimulus.hex"}, stimulus, 0, case_lines - 1);
      $readmemh({folder, "expected.hex"}, expected, 0, case_lines - 1);
      if (stimulus[case_lines - 1] === 32'hFFFF_FFFF || expected[case_lines - 1] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: stimulus.hex or expected.hex is shorter than %0d lines", case_name, case_lines));
        finish_run();
      end
      if (stimulus[0][26] !== 1'b1)
        fail($sformatf("case %s: the first stimulus line is not a sample", case_name));
      if (case_reports > 0) begin
        report_words[3 * case_reports - 1] = 32'hFFFF_FFFF;
        $readmemh({folder, "reports.hex"}, report_words, 0, 3 * case_reports - 1);
        if (report_words[3 * case_reports - 1] === 32'hFFFF_FFFF) begin
          fail($sformatf("case %s: reports.hex is shorter than %0d reports", case_name, case_reports));
          finish_run();
        end
      end

      // pulses.hex: count, residual limit, then channel, first and last sample of each pulse
      pulse_words[0] = 32'hFFFF_FFFF;
      $readmemh({folder, "pulses.hex"}, pulse_words, 0, 1);
      case_pulses = pulse_words[0];
      residual_limit = pulse_words[1];
      if (case_pulses < 0 || case_pulses > MAX_PULSES || residual_limit <= 0 || residual_limit > 4095) begin
        fail($sformatf("case %s: pulses.hex gives %0d pulses and a residual limit of %0d", case_name, case_pulses, residual_limit));
        finish_run();
      end
      if (case_pulses > 0) begin
        pulse_words[1 + 3 * case_pulses] = 32'hFFFF_FFFF;
        $readmemh({folder, "pulses.hex"}, pulse_words, 0, 1 + 3 * case_pulses);
        if (pulse_words[1 + 3 * case_pulses] === 32'hFFFF_FFFF) begin
          fail($sformatf("case %s: pulses.hex is shorter than %0d pulses", case_name, case_pulses));
          finish_run();
        end
      end
      for (int index = 0; index < case_pulses; index++)
        if (pulse_words[2 + 3 * index] > 3 || pulse_words[3 + 3 * index] > pulse_words[4 + 3 * index] ||
            4 * pulse_words[4 + 3 * index] >= case_lines) begin
          fail($sformatf("case %s: pulse %0d of pulses.hex lies outside the stream", case_name, index));
          finish_run();
        end
      clean[case_lines - 1] = 32'hFFFF_FFFF;
      $readmemh({folder, "clean.hex"}, clean, 0, case_lines - 1);
      if (clean[case_lines - 1] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: clean.hex is shorter than %0d lines", case_name, case_lines));
        finish_run();
      end

      if (lanes != 0 && case_config[CFG_LANES] != 0 && case_config[CFG_LANES] != lanes)
        fail($sformatf("case %s was made for %0d lanes, the design has %0d", case_name, case_config[CFG_LANES], lanes));

      // room for the run and its register traffic
      watchdog_edges = sample_edge + 3 * case_lines + 3 * LATENCY + 60000;
      $display("case %s: %0d slots, %0d reports", case_name, case_lines, case_reports);
      load_request = 0;
    end
  end

  // output checker
  localparam int IDLE_NONE = 0;
  localparam int IDLE_VALID_LOW = 1;
  localparam int IDLE_ZERO = 2;

  int check_base = 0;
  int check_count = 0;
  int tolerance_end = 0;
  int tolerance_count = 0;
  int idle_mode = IDLE_NONE;
  int stream_start_edge = 0;
  bit stream_started = 0;
  bit latency_seen = 0;
  int latency_first = -1;
  int valid_outputs = 0;
  int blank_outputs = 0;
  logic [27:0] observed [MAX_LINES];

  always @(posedge sample_clk) begin : output_checker
    int slot;
    int latency;
    logic [27:0] actual;
    logic [27:0] wanted;
    #(OUTPUT_DELAY);
    actual = {sample_out_valid, sample_out_channel, sample_out_i, sample_out_q, sample_out_blank};
    if (stream_started && !latency_seen && sample_out_valid === 1'b1 && sample_edge > stream_start_edge) begin
      latency_seen = 1;
      latency = sample_edge - stream_start_edge;
      if (latency_first < 0)
        latency_first = latency;
      else if (latency != latency_first)
        fail($sformatf("latency %0d differs from the first stream's %0d", latency, latency_first));
      if (latency != LATENCY)
        fail($sformatf("first output %0d cycles after the first input, expected %0d", latency, LATENCY));
    end
    slot = sample_edge - check_base;
    if (slot >= 0 && slot < check_count) begin
      wanted = expected[slot][27:0];
      observed[slot] = actual;
      if (actual !== wanted)
        fail($sformatf("case %s slot %0d: expected %h (valid %b channel %0d i %0d q %0d blank %b), output %h (valid %b channel %0d i %0d q %0d blank %b)",
                       case_name, slot, wanted, wanted[27], wanted[26:25], $signed(wanted[24:13]), $signed(wanted[12:1]), wanted[0],
                       actual, actual[27], actual[26:25], $signed(actual[24:13]), $signed(actual[12:1]), actual[0]));
      if (actual[27] === 1'b1)
        valid_outputs++;
      if (actual[0] === 1'b1)
        blank_outputs++;
    end else if (sample_edge <= tolerance_end) begin
      // the path may stop a few cycles after BIST is requested
      if (sample_out_valid !== 1'b0 && !(slot >= 0 && slot < tolerance_count && actual === expected[slot][27:0]))
        fail($sformatf("slot %0d after BIST entry: output %h is neither the expected one nor invalid", slot, actual));
    end else if (idle_mode == IDLE_ZERO && actual !== 28'd0) begin
      fail($sformatf("output %h outside the checked stream, expected all zero", actual));
    end else if (idle_mode == IDLE_VALID_LOW && sample_out_valid !== 1'b0) begin
      fail($sformatf("sample_out_valid is %b while the path is stopped or in reset", sample_out_valid));
    end
  end

  // sample stream
  int lines_driven = 0;
  int stream_total = 0;
  bit stream_request = 0;
  bit stream_stop = 0;
  bit stream_done = 1;
  bit stream_output_checked = 1;

  task automatic drive_sample(input logic [31:0] word);
    sample_in_valid = word[26];
    sample_in_channel = word[25:24];
    sample_in_i = word[23:12];
    sample_in_q = word[11:0];
  endtask

  // a valid sample whose tag differs from the first line's
  task automatic drive_junk(input int step);
    logic [1:0] tag;
    tag = stimulus[0][25:24] + 2'd1 + 2'(step);
    drive_sample({5'b00001, tag, 12'h3A5 + 12'(step), 12'hC5A});
  endtask

  // line 0 goes out at the drive point after the next rising edge
  task automatic stream_start(input int count);
    stream_stop = 0;
    stream_done = 0;
    lines_driven = 0;
    stream_total = count;
    stream_request = 1;
  endtask

  initial begin : stream_engine
    forever begin
      wait (stream_request);
      stream_request = 0;
      for (int line = 0; line < stream_total; line++) begin
        @(posedge sample_clk);
        #(DRIVE_DELAY);
        if (stream_stop)
          break;
        drive_sample(stimulus[line]);
        if (line == 0) begin
          stream_start_edge = sample_edge + 1;
          check_base = stream_start_edge + LATENCY;
          check_count = stream_output_checked ? case_lines : 0;
          stream_started = 1;
          latency_seen = 0;
          valid_outputs = 0;
          blank_outputs = 0;
        end
        lines_driven = line + 1;
      end
      @(posedge sample_clk);
      #(DRIVE_DELAY);
      drive_sample(32'd0);
      stream_done = 1;
    end
  end

  task automatic wait_sample_cycles(input int count);
    repeat (count) @(posedge sample_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_lines(input int count);
    while (lines_driven < count && !stream_done)
      @(posedge sample_clk);
    #(DRIVE_DELAY);
  endtask

  function automatic bit stream_checked();
    return stream_done && sample_edge >= check_base + check_count + 8;
  endfunction

  // ahb-lite master
  bit          transfer_write [MAX_TRANSFERS];
  logic [11:0] transfer_addr [MAX_TRANSFERS];
  logic [31:0] transfer_wdata [MAX_TRANSFERS];
  logic [2:0]  transfer_size [MAX_TRANSFERS];
  logic [1:0]  transfer_trans [MAX_TRANSFERS];
  bit          transfer_select [MAX_TRANSFERS];
  logic [31:0] transfer_rdata [MAX_TRANSFERS];
  bit          transfer_error [MAX_TRANSFERS];
  int          transfer_waits [MAX_TRANSFERS];
  int          transfer_total = 0;
  bit          bus_request = 0;
  bit          bus_aligned = 0;

  function automatic void transfers_clear();
    transfer_total = 0;
  endfunction

  function automatic void transfer_add(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [2:0] size = 3'd2);
    transfer_write[transfer_total] = write;
    transfer_addr[transfer_total] = addr;
    transfer_wdata[transfer_total] = wdata;
    transfer_size[transfer_total] = size;
    transfer_trans[transfer_total] = 2'b10;
    transfer_select[transfer_total] = 1;
    transfer_rdata[transfer_total] = 32'd0;
    transfer_error[transfer_total] = 0;
    transfer_waits[transfer_total] = 0;
    transfer_total++;
  endfunction

  // the last listed transfer goes out as another kind of address phase
  function automatic void transfer_kind(input logic [1:0] trans, input bit select);
    transfer_trans[transfer_total - 1] = trans;
    transfer_select[transfer_total - 1] = select;
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = 12'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // runs the listed transfers back to back, from the current drive point if aligned is set
  task automatic ahb_run(input bit aligned = 0);
    bus_aligned = aligned;
    bus_request = 1;
    wait (!bus_request);
  endtask

  initial begin : bus_master
    int issued;
    int in_data;
    int completed;
    int stalls;
    bit error_first;
    logic ready;
    logic response;
    logic [31:0] read_data;
    forever begin
      wait (bus_request);
      issued = 0;
      in_data = -1;
      completed = 0;
      stalls = 0;
      error_first = 0;
      if (!bus_aligned) begin
        @(posedge fabric_clk);
        #(DRIVE_DELAY);
      end
      while (completed < transfer_total) begin
        if (issued < transfer_total) begin
          ahb_hsel = transfer_select[issued];
          ahb_htrans = transfer_trans[issued];
          ahb_haddr = transfer_addr[issued];
          ahb_hwrite = transfer_write[issued];
          ahb_hsize = transfer_size[issued];
        end else begin
          ahb_idle();
        end

        // sampled just before the edge
        #(FABRIC_PERIOD - DRIVE_DELAY - FABRIC_SETTLE);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        read_data = ahb_hrdata;
        @(posedge fabric_clk);
        #(DRIVE_DELAY);

        if (ready !== 1'b1 && ready !== 1'b0)
          fail($sformatf("ahb_hreadyout is %b", ready));
        if (in_data >= 0) begin
          if (ready === 1'b1) begin
            if (response === 1'b1 && !error_first)
              fail($sformatf("ERROR response to 0x%03h ended in one cycle", transfer_addr[in_data]));
            if (response !== 1'b1 && error_first)
              fail($sformatf("ERROR response to 0x%03h was not completed with hresp high", transfer_addr[in_data]));
            transfer_error[in_data] = (response === 1'b1);
            transfer_rdata[in_data] = read_data;
            completed++;
            error_first = 0;
          end else begin
            transfer_waits[in_data]++;
            if (error_first)
              fail($sformatf("ERROR response to 0x%03h lasted more than two cycles", transfer_addr[in_data]));
            error_first = (response === 1'b1);
          end
        end else if (response !== 1'b0) begin
          fail("ahb_hresp high with no transfer in its data phase");
        end

        if (ready === 1'b1) begin
          if (issued < transfer_total) begin
            in_data = issued;
            issued++;
            ahb_hwdata = transfer_write[in_data] ? transfer_wdata[in_data] : 32'd0;
          end else begin
            in_data = -1;
          end
        end else begin
          stalls++;
          if (stalls > 2000) begin
            fail($sformatf("AHB transfer to 0x%03h not completed after %0d wait states", transfer_addr[in_data >= 0 ? in_data : 0], stalls));
            finish_run();
          end
        end
      end
      ahb_idle();
      bus_request = 0;
    end
  end

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    transfers_clear();
    transfer_add(1, addr, data);
    ahb_run();
    if (transfer_error[0] != expect_error)
      fail($sformatf("write of %h to 0x%03h answered %s", data, addr, transfer_error[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    transfers_clear();
    transfer_add(0, addr, 32'd0);
    ahb_run();
    data = transfer_rdata[0];
    if (transfer_error[0] != expect_error)
      fail($sformatf("read of 0x%03h answered %s", addr, transfer_error[0] ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_check(input string name, input logic [11:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    ahb_read(addr, data);
    expect_equal(name, data, wanted);
  endtask

  function automatic void expect_okay_all(input string what);
    for (int index = 0; index < transfer_total; index++)
      if (transfer_error[index])
        fail($sformatf("%s: ERROR response to 0x%03h", what, transfer_addr[index]));
  endfunction

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDR_STATUS, status);
    if (status[12:8] > 5'd16)
      fail($sformatf("STATUS shows a FIFO level of %0d", status[12:8]));
  endtask

  // polls STATUS until the masked bits read as wanted
  bit poll_request = 0;
  logic [31:0] poll_bits = 0;
  logic [31:0] poll_wanted = 0;
  string poll_what = "";

  task automatic wait_status(input logic [31:0] bits, input logic [31:0] wanted, input string what);
    poll_bits = bits;
    poll_wanted = wanted;
    poll_what = what;
    poll_request = 1;
    wait (!poll_request);
  endtask

  initial begin : status_poller
    logic [31:0] status;
    bit reached;
    forever begin
      wait (poll_request);
      reached = 0;
      for (int poll = 0; poll < 400 && !reached; poll++) begin
        read_status(status);
        reached = (status & poll_bits) == poll_wanted;
      end
      if (!reached) begin
        fail($sformatf("STATUS still %h after waiting for %s", status, poll_what));
        finish_run();
      end
      poll_request = 0;
    end
  end

  task automatic wait_status_clear(input logic [31:0] bits, input string what);
    wait_status(bits, 32'd0, what);
  endtask

  task automatic wait_status_set(input logic [31:0] bits, input string what);
    wait_status(bits, bits, what);
  endtask

  task automatic check_irq(input logic wanted, input string what);
    #(FABRIC_SETTLE);
    if (ahb_irq !== wanted)
      fail($sformatf("ahb_irq is %b, expected %b %s", ahb_irq, wanted, what));
  endtask

  // configuration
  function automatic logic [31:0] config_mask(input int word);
    case (word)
      CFG_CONTROL: return 32'h3;
      CFG_THRESHOLD: return 32'hFFFF;
      CFG_ALPHA: return 32'hFF;
      CFG_LANE_MASK: return lane_mask_all;
      CFG_RECORD_LIMIT: return 32'h1F;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [11:0] config_addr(input int word);
    return 12'h004 + 12'(4 * word);
  endfunction

  // writes the case's configuration, then UPDATE if asked, and reads it back
  bit config_request = 0;
  bit config_update = 0;

  task automatic write_config(input bit update);
    config_update = update;
    config_request = 1;
    wait (!config_request);
  endtask

  task automatic program_config();
    write_config(1);
  endtask

  initial begin : config_writer
    forever begin
      wait (config_request);
      transfers_clear();
      for (int word = CFG_CONTROL; word <= CFG_RECORD_LIMIT; word++)
        transfer_add(1, config_addr(word), case_config[word]);
      if (config_update)
        transfer_add(1, ADDR_UPDATE, 32'd1);
      ahb_run();
      expect_okay_all("configuration write");
      if (config_update)
        wait_status_clear(STATUS_UPDATE_BUSY, "the configuration update");
      transfers_clear();
      for (int word = CFG_CONTROL; word <= CFG_RECORD_LIMIT; word++)
        transfer_add(0, config_addr(word), 32'd0);
      ahb_run();
      expect_okay_all("configuration read-back");
      for (int word = CFG_CONTROL; word <= CFG_RECORD_LIMIT; word++)
        expect_equal($sformatf("configuration register 0x%03h", config_addr(word)),
                     transfer_rdata[word], case_config[word] & config_mask(word));
      config_request = 0;
    end
  end

  // resets
  task automatic drive_defaults();
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    drive_sample(32'd0);
    ahb_idle();
    ahb_hwdata = 32'd0;
    bist_enable = 1'b0;
    bist_select = 4'd0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = 8'd0;
    bist_din = 64'd0;
    bist_mask = 64'd0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
  endtask

  task automatic check_fabric_reset_outputs(input int cycles);
    repeat (cycles) begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD - FABRIC_SETTLE);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_irq !== 1'b0)
        fail($sformatf("in fabric reset: hreadyout %b hresp %b irq %b, expected 1 0 0", ahb_hreadyout, ahb_hresp, ahb_irq));
    end
  endtask

  // fabric_rst_n rises right after an edge, and the listed transfers start in that cycle
  task automatic release_fabric_with_transfers();
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    if (transfer_total > 0)
      ahb_run(1);
  endtask

  task automatic discover_lanes();
    logic [31:0] mask;
    ahb_read(ADDR_LANE_MASK, mask);
    lanes = 0;
    while (lanes < 32 && mask[lanes])
      lanes++;
    lane_mask_all = mask;
    if (lanes < 4 || lanes > 10 || mask != (32'd1 << lanes) - 1)
      fail($sformatf("LANE_MASK resets to %h, expected all of 4 to 10 lanes", mask));
  endtask

  bit reset_request = 0;

  task automatic reset_both();
    reset_request = 1;
    wait (!reset_request);
  endtask

  initial begin : resetter
    forever begin
      wait (reset_request);
      drive_defaults();
      idle_mode = IDLE_NONE;
      check_fabric_reset_outputs(4);
      @(posedge sample_clk);
      #(DRIVE_DELAY);
      sample_rst_n = 1'b1;
      transfers_clear();
      release_fabric_with_transfers();
      idle_mode = IDLE_ZERO;
      wait_status_clear(STATUS_SAMPLE_DOWN | STATUS_UPDATE_BUSY, "both domains up and the reset update");
      ahb_check("ID", ADDR_ID, ID_VALUE);
      if (lanes == 0)
        discover_lanes();
      reset_request = 0;
    end
  end

  // reports
  int reports_read = 0;
  int reports_unresolved = 0;
  int report_match = 0;
  bit reader_in_order = 1;
  int reader_limit = MAX_REPORTS;
  int reader_until_line = 0;
  bit reader_request = 0;

  localparam int UNTIL_CHECKED = -1;
  localparam int UNTIL_EMPTY = 0;

  function automatic bit report_equal(input int index, input logic [31:0] word0, input logic [31:0] word1, input logic [31:0] word2);
    return word0 === report_words[3 * index] && word1 === report_words[3 * index + 1] && word2 === report_words[3 * index + 2];
  endfunction

  // bind slot of a report, counted from its stream's first slot
  function automatic int report_bind_slot(input int index);
    int stamp;
    int channel;
    int first_channel;
    stamp = report_words[3 * index][15:0];
    channel = report_words[3 * index][17:16];
    first_channel = stimulus[0][25:24];
    return 4 * (stamp + 700) + ((channel - first_channel + 4) % 4);
  endfunction

  function automatic void reader_start(input bit in_order, input int limit);
    reports_read = 0;
    reports_unresolved = 0;
    report_match = 0;
    reader_in_order = in_order;
    reader_limit = limit;
  endfunction

  // reads reports as they come until the stream reaches a line, is checked, or the FIFO is empty
  task automatic report_reader(input int until_line);
    reader_until_line = until_line;
    reader_request = 1;
    wait (!reader_request);
  endtask

  task automatic drain_reports();
    reader_limit = MAX_REPORTS;
    report_reader(UNTIL_EMPTY);
  endtask

  initial begin : report_engine
    logic [31:0] status;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    bit stop;
    int found;
    forever begin
      wait (reader_request);
      forever begin
        if (reader_until_line == UNTIL_EMPTY)
          stop = 1;
        else if (reader_until_line == UNTIL_CHECKED)
          stop = stream_checked();
        else
          stop = lines_driven >= reader_until_line || stream_done;
        if (reports_read >= reader_limit) begin
          if (stop)
            break;
          repeat (8) @(posedge fabric_clk);
          continue;
        end
        read_status(status);
        if (status[12:8] == 5'd0 || status[1]) begin
          if (stop)
            break;
          repeat (4) @(posedge fabric_clk);
          continue;
        end

        transfers_clear();
        transfer_add(0, ADDR_REPORT0, 32'd0);
        transfer_add(0, ADDR_REPORT1, 32'd0);
        transfer_add(0, ADDR_REPORT2, 32'd0);
        ahb_run();
        expect_okay_all("report read");
        word0 = transfer_rdata[0];
        word1 = transfer_rdata[1];
        word2 = transfer_rdata[2];
        reports_read++;
        if (word0[25] === 1'b1)
          reports_unresolved++;
        if (reader_in_order) begin
          if (report_match >= case_reports)
            fail($sformatf("case %s: report %0d (%h %h %h) beyond the %0d expected", case_name, report_match, word0, word1, word2, case_reports));
          else if (!report_equal(report_match, word0, word1, word2))
            fail($sformatf("case %s report %0d: expected %h %h %h, read %h %h %h", case_name, report_match,
                           report_words[3 * report_match], report_words[3 * report_match + 1], report_words[3 * report_match + 2],
                           word0, word1, word2));
          report_match++;
        end else begin
          // reports lost to a fabric reset leave a gap, so look further on
          found = -1;
          for (int index = report_match; index < case_reports && found < 0; index++)
            if (report_equal(index, word0, word1, word2))
              found = index;
          if (found < 0)
            fail($sformatf("case %s: report %h %h %h matches no expected report from %0d on", case_name, word0, word1, word2, report_match));
          else
            report_match = found + 1;
        end
      end
      reader_request = 0;
    end
  end

  // counters and interrupts after a stream; the interrupt bits follow this stream's own events
  bit counters_request = 0;
  int counters_overflows = 0;
  int counters_order_errors = 0;
  int counters_overflow_total = 0;
  int counters_order_total = 0;
  int counters_lost = 0;

  task automatic check_counters(input int overflows, input int order_errors, input int overflow_total, input int order_total,
                                input int lost = 0);
    counters_lost = lost;
    counters_overflows = overflows;
    counters_order_errors = order_errors;
    counters_overflow_total = overflow_total;
    counters_order_total = order_total;
    counters_request = 1;
    wait (!counters_request);
  endtask

  initial begin : counter_checker
    logic [31:0] status;
    logic [31:0] wanted;
    forever begin
      wait (counters_request);
      ahb_check("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, counters_overflow_total & 32'hFFFF);
      ahb_check("ORDER_COUNT", ADDR_ORDER_COUNT, counters_order_total & 32'hFFFF);
      ahb_check("LOST_COUNT", ADDR_LOST_COUNT, counters_lost & 32'hFF);
      read_status(status);
      if (status[12:8] != 5'd0)
        fail($sformatf("report FIFO holds %0d reports after the last was read", status[12:8]));
      wanted = (counters_overflows != 0 ? IRQ_OVERFLOW : 32'd0) | (counters_order_errors != 0 ? IRQ_ORDER : 32'd0) |
               (counters_lost != 0 ? IRQ_LOST : 32'd0);
      ahb_check("IRQ_STATUS", ADDR_IRQ_STATUS, wanted);
      check_irq(wanted != 0, "with every source enabled");
      ahb_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
      ahb_check("IRQ_STATUS after clearing", ADDR_IRQ_STATUS, 32'd0);
      check_irq(1'b0, "after IRQ_STATUS was cleared");
      counters_request = 0;
    end
  end

  // static fields of the last record bound to each index
  bit records_request = 0;

  task automatic check_records();
    records_request = 1;
    wait (!records_request);
  endtask

  initial begin : record_checker
    int last_report [16];
    logic [95:0] record;
    int report;
    int checked;
    forever begin
      wait (records_request);
      checked = 0;
      foreach (last_report[index])
        last_report[index] = -1;
      for (int index = 0; index < report_match && index < case_reports; index++)
        if (!report_words[3 * index][20])
          last_report[report_words[3 * index][24:21]] = index;
      for (int index = 0; index < 16; index++) begin
        if (last_report[index] < 0)
          continue;
        report = last_report[index];
        ahb_write(ADDR_RECORD_SELECT, index);
        wait_status_set(STATUS_RECORD_READY, "a record read");
        transfers_clear();
        transfer_add(0, ADDR_RECORD_SELECT, 32'd0);
        transfer_add(0, ADDR_RECORD0, 32'd0);
        transfer_add(0, ADDR_RECORD1, 32'd0);
        transfer_add(0, ADDR_RECORD2, 32'd0);
        ahb_run();
        expect_okay_all("record read");
        expect_equal("RECORD_SELECT", transfer_rdata[0], index);
        record = {transfer_rdata[3], transfer_rdata[2], transfer_rdata[1]};
        expect_equal($sformatf("record %0d frequency", index), record[47:24], report_words[3 * report + 1][23:0]);
        expect_equal($sformatf("record %0d amplitude", index), record[59:48], report_words[3 * report + 2][11:0]);
        expect_equal($sformatf("record %0d start sample", index), record[86:71], 16'(report_words[3 * report][15:0] - 16'd320));
        expect_equal($sformatf("record %0d channel", index), record[88:87], report_words[3 * report][17:16]);
        expect_equal($sformatf("record %0d label", index), record[90:89], report_words[3 * report][19:18]);
        expect_equal($sformatf("record %0d unused bits", index), record[95:92], 4'd0);
        checked++;
      end
      $display("records checked: %0d", checked);
      records_request = 0;
    end
  end

  // pulses at the output against the clean stream
  int case_cancelled = 0;
  bit cancelled [MAX_PULSES];
  bit crowd_check = 1;

  function automatic int pulse_channel(input int index);
    return pulse_words[2 + 3 * index];
  endfunction

  function automatic int pulse_first(input int index);
    return pulse_words[3 + 3 * index];
  endfunction

  function automatic int pulse_last(input int index);
    return pulse_words[4 + 3 * index];
  endfunction

  function automatic int sample_slot(input int channel, input int sample);
    return 4 * sample + ((channel - int'(stimulus[0][25:24]) + 4) % 4);
  endfunction

  // larger of the I and Q differences from the clean sample
  function automatic int word_residual(input logic [27:0] word, input int slot);
    int output_i;
    int output_q;
    int clean_i;
    int clean_q;
    int residual_i;
    int residual_q;
    output_i = $signed(word[24:13]);
    output_q = $signed(word[12:1]);
    clean_i = $signed(clean[slot][23:12]);
    clean_q = $signed(clean[slot][11:0]);
    residual_i = output_i > clean_i ? output_i - clean_i : clean_i - output_i;
    residual_q = output_q > clean_q ? output_q - clean_q : clean_q - output_q;
    return residual_i > residual_q ? residual_i : residual_q;
  endfunction

  function automatic int slot_residual(input int slot);
    return word_residual(observed[slot], slot);
  endfunction

  // a pulse counts only when its whole span was checked in this stream
  function automatic bit pulse_checked(input int index);
    return pulse_first(index) >= 0 && pulse_first(index) <= pulse_last(index) &&
           sample_slot(pulse_channel(index), pulse_last(index)) < check_count;
  endfunction

  // most pulses of one channel, or of any channel with all_channels set, that share a sample
  function automatic int largest_overlap(input bit chosen [MAX_PULSES], input int channel, input bit all_channels);
    int best;
    int overlap;
    best = 0;
    for (int index = 0; index < case_pulses; index++) begin
      if (!chosen[index] || (!all_channels && pulse_channel(index) != channel))
        continue;
      overlap = 0;
      for (int other = 0; other < case_pulses; other++)
        if (chosen[other] && (all_channels || pulse_channel(other) == channel) &&
            pulse_first(other) <= pulse_first(index) && pulse_first(index) <= pulse_last(other))
          overlap++;
      if (overlap > best)
        best = overlap;
    end
    return best;
  endfunction

  // more pulses than lanes or records: every sample of their spans is cancelled or zeroed and
  // flagged, and some sample where they exceed the limit is flagged
  function automatic void check_crowd(input bit chosen [MAX_PULSES], input int channel, input bit all_channels,
                                      input int capacity, input string resource);
    int first;
    int last;
    int depth;
    int slot;
    int residual;
    int flagged;
    int loose;
    int worst;
    bit covered [4];
    first = -1;
    last = -1;
    for (int index = 0; index < case_pulses; index++) begin
      if (!chosen[index] || (!all_channels && pulse_channel(index) != channel))
        continue;
      if (first < 0 || pulse_first(index) < first)
        first = pulse_first(index);
      if (pulse_last(index) > last)
        last = pulse_last(index);
    end
    flagged = 0;
    loose = 0;
    worst = 0;
    for (int sample = first; sample <= last && first >= 0; sample++) begin
      depth = 0;
      foreach (covered[sample_channel])
        covered[sample_channel] = 0;
      for (int index = 0; index < case_pulses; index++)
        if (chosen[index] && (all_channels || pulse_channel(index) == channel) &&
            pulse_first(index) <= sample && sample <= pulse_last(index)) begin
          depth++;
          covered[pulse_channel(index)] = 1;
        end
      foreach (covered[sample_channel]) begin
        if (!covered[sample_channel])
          continue;
        slot = sample_slot(sample_channel, sample);
        if (slot >= check_count || expected[slot][27] !== 1'b1)
          continue;
        if (observed[slot][0] === 1'b1) begin
          if (depth > capacity)
            flagged++;
          if (observed[slot][24:1] !== 24'd0)
            loose++;
        end else begin
          residual = slot_residual(slot);
          if (residual > worst)
            worst = residual;
          if (residual > residual_limit)
            loose++;
        end
      end
    end
    if (flagged == 0 || loose > 0)
      fail($sformatf("case %s: %0d pulses overlap%s with %0d %s, so they must be cancelled or zeroed and flagged: %0d samples flagged where more than %0d overlap, %0d samples neither (largest residual %0d)",
                     case_name, largest_overlap(chosen, channel, all_channels),
                     all_channels ? "" : $sformatf(" in channel %0d", channel), capacity, resource,
                     flagged, capacity, loose, worst));
  endfunction

  function automatic void measure_pulses();
    bit checked [MAX_PULSES];
    int slot;
    int residual;
    int worst;
    int total;
    int lane_capacity;
    int record_capacity;
    bit flagged;
    total = 0;
    worst = 0;
    for (int index = 0; index < MAX_PULSES; index++) begin
      checked[index] = index < case_pulses && pulse_checked(index);
      cancelled[index] = 0;
    end
    for (int index = 0; index < case_pulses; index++) begin
      if (!checked[index])
        continue;
      flagged = 0;
      residual = 0;
      for (int sample = pulse_first(index); sample <= pulse_last(index); sample++) begin
        slot = sample_slot(pulse_channel(index), sample);
        if (expected[slot][27] !== 1'b1)
          continue;
        if (observed[slot][0] !== 1'b0)
          flagged = 1;
        else if (slot_residual(slot) > residual)
          residual = slot_residual(slot);
      end
      cancelled[index] = !flagged && residual <= residual_limit;
      if (cancelled[index]) begin
        total++;
        if (residual > worst)
          worst = residual;
      end
    end
    case_cancelled = 0;
    for (int channel = 0; channel < 4; channel++)
      if (largest_overlap(cancelled, channel, 0) > case_cancelled)
        case_cancelled = largest_overlap(cancelled, channel, 0);
    $display("case %s: %0d of %0d pulses cancelled within %0d, at most %0d of them overlapping in one channel%s",
             case_name, total, case_pulses, residual_limit, case_cancelled,
             total > 0 ? $sformatf(", largest residual %0d", worst) : "");
    if (!crowd_check)
      return;

    // resources the requirement counts
    lane_capacity = $countones(case_config[CFG_LANE_MASK] & lane_mask_all);
    record_capacity = case_config[CFG_RECORD_LIMIT] & 32'h1F;
    if (record_capacity > 16)
      record_capacity = 16;
    for (int channel = 0; channel < 4; channel++)
      if (largest_overlap(checked, channel, 0) > lane_capacity)
        check_crowd(checked, channel, 0, lane_capacity, "lanes");
    if (largest_overlap(checked, 0, 1) > record_capacity)
      check_crowd(checked, 0, 1, record_capacity, "records");
  endfunction

  // samples of the listed pulse spans that are neither cancelled nor zeroed and flagged
  int case_uncovered = 0;
  int case_flagged = 0;

  function automatic bit word_uncovered(input logic [27:0] word, input int slot);
    if (word[0] === 1'b1)
      return word[24:1] !== 24'd0;
    return word[0] !== 1'b0 || word_residual(word, slot) > residual_limit;
  endfunction

  function automatic void count_uncovered();
    int first;
    int last;
    int slot;
    bit covered;
    case_uncovered = 0;
    case_flagged = 0;
    for (int channel = 0; channel < 4; channel++) begin
      first = -1;
      last = -1;
      for (int index = 0; index < case_pulses; index++) begin
        if (!pulse_checked(index) || pulse_channel(index) != channel)
          continue;
        if (first < 0 || pulse_first(index) < first)
          first = pulse_first(index);
        if (pulse_last(index) > last)
          last = pulse_last(index);
      end
      for (int sample = first; sample <= last && first >= 0; sample++) begin
        covered = 0;
        for (int index = 0; index < case_pulses; index++)
          if (pulse_checked(index) && pulse_channel(index) == channel &&
              pulse_first(index) <= sample && sample <= pulse_last(index))
            covered = 1;
        slot = sample_slot(channel, sample);
        if (!covered || expected[slot][27] !== 1'b1)
          continue;
        if (observed[slot][0] === 1'b1)
          case_flagged++;
        if (word_uncovered(observed[slot], slot))
          case_uncovered++;
      end
    end
    $display("case %s: %0d samples of the pulse spans flagged, %0d neither cancelled within %0d nor zeroed and flagged",
             case_name, case_flagged, case_uncovered, residual_limit);
    if (case_uncovered > 0)
      fail($sformatf("case %s: %0d samples of the pulse spans are neither cancelled nor zeroed and flagged", case_name, case_uncovered));
  endfunction

  // records that no report of the case bound keep their reset value
  task automatic check_unbound_records();
    bit bound [16];
    int checked;
    foreach (bound[index])
      bound[index] = 0;
    for (int index = 0; index < case_reports; index++)
      if (!report_words[3 * index][20])
        bound[report_words[3 * index][24:21]] = 1;
    checked = 0;
    for (int index = 0; index < 16; index++) begin
      if (bound[index])
        continue;
      ahb_write(ADDR_RECORD_SELECT, index);
      wait_status_set(STATUS_RECORD_READY, "a record read");
      transfers_clear();
      transfer_add(0, ADDR_RECORD0, 32'd0);
      transfer_add(0, ADDR_RECORD1, 32'd0);
      transfer_add(0, ADDR_RECORD2, 32'd0);
      ahb_run();
      expect_okay_all("record read");
      expect_equal($sformatf("case %s: unbound record %0d", case_name, index),
                   {transfer_rdata[2], transfer_rdata[1], transfer_rdata[0]}, 96'd0);
      checked++;
    end
    $display("unbound records checked: %0d", checked);
  endtask

  // The first unresolved report from the 17th on finds the FIFO full: reading stops 16 reports
  // before it and resumes once it is dropped, so the rest must arrive in order without it.
  localparam int FIFO_DEPTH = 16;
  localparam int LOST_SETTLE = 128;
  localparam int LOST_CLEARANCE = 400;

  bit case_fifo_hold = 0;
  int case_lost = 0;

  function automatic int held_report();
    for (int index = FIFO_DEPTH; index < case_reports; index++)
      if (report_words[3 * index][25])
        return index;
    return -1;
  endfunction

  task automatic hold_fifo_full(input int dropped);
    logic [31:0] status;
    logic [31:0] value;
    int resume;
    resume = report_bind_slot(dropped) + LOST_SETTLE;
    if (dropped + 1 < case_reports && report_bind_slot(dropped + 1) < resume + LOST_CLEARANCE)
      fail($sformatf("case %s: report %0d is bound too soon after the dropped report %0d", case_name, dropped + 1, dropped));
    if (report_bind_slot(dropped) - report_bind_slot(dropped - 1) >= 96) begin
      report_reader((report_bind_slot(dropped - 1) + report_bind_slot(dropped)) / 2);
      read_status(status);
      if (status[12:8] != 5'(FIFO_DEPTH))
        fail($sformatf("case %s: report FIFO holds %0d reports before report %0d, expected %0d", case_name, status[12:8], dropped, FIFO_DEPTH));
      ahb_check("LOST_COUNT before the report that finds the FIFO full", ADDR_LOST_COUNT, 32'd0);
    end
    report_reader(resume);
    if (reports_read != dropped - FIFO_DEPTH)
      fail($sformatf("case %s: %0d reports read before the FIFO was held, expected %0d", case_name, reports_read, dropped - FIFO_DEPTH));
    read_status(status);
    if (status[12:8] != 5'(FIFO_DEPTH))
      fail($sformatf("case %s: report FIFO holds %0d reports after report %0d, expected %0d", case_name, status[12:8], dropped, FIFO_DEPTH));
    ahb_check("LOST_COUNT after the report that found the FIFO full", ADDR_LOST_COUNT, 32'd1);
    ahb_read(ADDR_IRQ_STATUS, value);
    if (!value[3])
      fail($sformatf("case %s: IRQ_STATUS %h without LOST after a report was dropped", case_name, value));
    reader_limit = dropped;
    report_reader(UNTIL_EMPTY);
    report_match = dropped + 1;
    reader_limit = MAX_REPORTS;
    $display("case %s: report FIFO held full, report %0d dropped", case_name, dropped);
  endtask

  // streams the loaded case with reports read as they come, then checks counts, counters and records
  bit case_request = 0;
  bit case_after_sample_reset = 0;
  int case_overflows_before = 0;
  int case_order_before = 0;

  task automatic stream_and_check(input int overflows_before = 0, input int order_before = 0, input bit after_sample_reset = 0);
    case_overflows_before = overflows_before;
    case_order_before = order_before;
    case_after_sample_reset = after_sample_reset;
    case_request = 1;
    wait (!case_request);
  endtask

  initial begin : case_runner
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    int dropped;
    forever begin
      wait (case_request);
      dropped = case_fifo_hold ? held_report() : -1;
      if (case_fifo_hold && dropped < 0)
        fail($sformatf("case %s has no unresolved report after the first %0d", case_name, FIFO_DEPTH));
      case_lost = dropped >= 0;
      reader_start(1, dropped >= 0 ? dropped - FIFO_DEPTH : MAX_REPORTS);
      stream_start(case_lines);
      if (case_after_sample_reset) begin
        // nothing of the stream before the reset may be left in the FIFO
        wait_status_clear(STATUS_SAMPLE_DOWN | STATUS_UPDATE_BUSY, "the sample domain and the automatic update");
        transfers_clear();
        transfer_add(0, ADDR_REPORT0, 32'd0);
        transfer_add(0, ADDR_REPORT1, 32'd0);
        transfer_add(0, ADDR_REPORT2, 32'd0);
        ahb_run();
        expect_okay_all("report read after the sample reset");
        if (transfer_rdata[0] !== 32'd0 || transfer_rdata[1] !== 32'd0 || transfer_rdata[2] !== 32'd0)
          fail($sformatf("report %h %h %h read after the sample reset, before any was bound", transfer_rdata[0], transfer_rdata[1], transfer_rdata[2]));
        ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
      end
      if (dropped >= 0)
        hold_fifo_full(dropped);
      report_reader(UNTIL_CHECKED);
      drain_reports();
      if (report_match != case_reports)
        fail($sformatf("case %s: %0d reports read, %0d expected", case_name, report_match, case_reports));
      check_counters(case_config[CFG_OVERFLOWS], case_config[CFG_ORDER_ERRORS],
                     case_overflows_before + case_config[CFG_OVERFLOWS], case_order_before + case_config[CFG_ORDER_ERRORS], case_lost);
      check_records();
      measure_pulses();
      $display("case %s: %0d slots checked, %0d valid, %0d blanked, %0d reports", case_name, check_count, valid_outputs, blank_outputs, report_match);
      case_request = 0;
    end
  end

  task automatic print_latency();
    if (latency_first < 0)
      fail("no output sample was seen, latency not measured");
    else
      $display("FIGURE latency_cycles %0d", latency_first);
  endtask

  task automatic run_case(input string name, input bit fifo_hold = 0);
    reset_both();
    load_case(name);
    program_config();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
    case_fifo_hold = fifo_hold;
    stream_and_check();
    case_fifo_hold = 0;
    print_latency();
  endtask

  // sram bist
  localparam int BIST_SRAMS = 9;

  logic [3:0]  command_select [MAX_COMMANDS];
  logic        command_men [MAX_COMMANDS];
  logic        command_wen [MAX_COMMANDS];
  logic        command_ren [MAX_COMMANDS];
  logic [7:0]  command_addr [MAX_COMMANDS];
  logic [63:0] command_din [MAX_COMMANDS];
  logic [63:0] command_mask [MAX_COMMANDS];
  logic [63:0] command_read [MAX_COMMANDS];
  bit          command_check [MAX_COMMANDS];
  int          command_total = 0;
  logic [63:0] bist_memory [BIST_SRAMS][256];
  int          bist_reads = 0;

  function automatic logic [63:0] sram_width_mask(input int select);
    return select == 8 ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0000_FFFF_FFFF_FFFF;
  endfunction

  function automatic logic [63:0] bist_pattern(input int select, input int addr, input int seed);
    return (64'h9E37_79B9_7F4A_7C15 * 64'(select * 4096 + addr * 16 + seed + 1)) ^ (64'(seed) << 60);
  endfunction

  // the reference takes commands in issue order, as the SRAM does
  function automatic void command_add(input int select, input bit men, input bit wen, input bit ren,
                                      input int addr, input logic [63:0] din, input logic [63:0] mask);
    logic [63:0] width;
    command_select[command_total] = 4'(select);
    command_men[command_total] = men;
    command_wen[command_total] = wen;
    command_ren[command_total] = ren;
    command_addr[command_total] = 8'(addr);
    command_din[command_total] = din;
    command_mask[command_total] = mask;
    command_check[command_total] = 0;
    if (select < BIST_SRAMS && men) begin
      width = sram_width_mask(select);
      if (wen) begin
        bist_memory[select][addr] = (bist_memory[select][addr] & ~(mask & width)) | (din & mask & width);
      end else if (ren) begin
        command_check[command_total] = 1;
        command_read[command_total] = bist_memory[select][addr] & width;
      end
    end
    command_total++;
  endfunction

  function automatic void build_bist_program();
    int addresses [6];
    logic [63:0] ones;
    addresses = '{8'h00, 8'hFF, 8'h55, 8'hAA, 8'h01, 8'h80};
    ones = 64'hFFFF_FFFF_FFFF_FFFF;
    command_total = 0;
    for (int select = 0; select < BIST_SRAMS; select++) begin
      foreach (addresses[index])
        command_add(select, 1, 1, 0, addresses[index], bist_pattern(select, addresses[index], 0), ones);
      command_add(select, 1, 1, 0, addresses[0], bist_pattern(select, addresses[0], 1), 64'hF0F0_0000_FFFF_00FF);
      command_add(select, 1, 1, 0, addresses[4], ~bist_pattern(select, addresses[4], 0), 64'hFFFF_0000_0000_0000);
      foreach (addresses[index])
        command_add(select, 1, 0, 1, addresses[index], 64'd0, 64'd0);

      // write then read of one word, a write without men, an idle access
      command_add(select, 1, 1, 0, addresses[1], bist_pattern(select, addresses[1], 2), ones);
      command_add(select, 1, 0, 1, addresses[1], 64'd0, 64'd0);
      command_add(select, 0, 1, 0, addresses[2], ~bist_pattern(select, addresses[2], 3), ones);
      command_add(select, 1, 0, 0, addresses[2], 64'd0, 64'd0);
      command_add(select, 1, 0, 1, addresses[2], 64'd0, 64'd0);
    end

    // selects beyond the nine SRAMs reach none of them
    command_add(9, 1, 1, 0, addresses[3], 64'd0, ones);
    command_add(15, 1, 1, 0, addresses[3], 64'd0, ones);
    for (int select = 0; select < BIST_SRAMS; select++)
      command_add(select, 1, 0, 1, addresses[3], 64'd0, 64'd0);
    for (int select = BIST_SRAMS - 1; select >= 0; select--)
      command_add(select, 1, 0, 1, addresses[0], 64'd0, 64'd0);
  endfunction

  // one command a cycle; read data is checked three edges after the edge that captured it
  task automatic bist_run(input bit from_now = 0);
    for (int step = 0; step < command_total + 4; step++) begin
      if (step > 0 || !from_now) begin
        @(posedge sample_clk);
        #(DRIVE_DELAY);
      end
      if (bist_ready !== 1'b1)
        fail("bist_ready fell during the BIST test");
      if (step >= 4 && command_check[step - 4]) begin
        bist_reads++;
        if (bist_dout !== command_read[step - 4])
          fail($sformatf("BIST read of SRAM %0d address 0x%02h: expected %h three cycles after capture, bist_dout %h",
                         command_select[step - 4], command_addr[step - 4], command_read[step - 4], bist_dout));
      end
      if (step < command_total) begin
        bist_select = command_select[step];
        bist_men = command_men[step];
        bist_wen = command_wen[step];
        bist_ren = command_ren[step];
        bist_addr = command_addr[step];
        bist_din = command_din[step];
        bist_mask = command_mask[step];
      end else begin
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
      end
    end
  endtask

  // workload
  task automatic test_workload();
    real rate;
    run_case("workload");
    rate = real'(valid_outputs) / real'(case_lines);
    $display("FIGURE samples_per_cycle %0.4f", rate);
    if (errors == 0 && blank_outputs == 0 && case_config[CFG_OVERFLOWS] == 0)
      $display("FIGURE overlapping_pulses %0d", case_config[CFG_OVERLAP]);
    else
      fail("workload not bit-exact and unflagged, overlapping_pulses not reported");
  endtask

  // eight and nine overlapping pulses in one channel and two crowds that reach far before their first
  // peak or after their last, then crowds at a lane or record limit, a resolved pair near the
  // criterion and a crowd inside a bound pulse's estimate window
  // Each crowded case leaves its peaks unresolved, so the lane and record check applies and every
  // sample of the listed spans must be cancelled or zeroed and flagged. The bound pulse keeps a
  // replica that the crowd spoils, and the crowd's window, set ahead of its bind, must cover it.
  task automatic test_crowd();
    string crowded [4];
    string limited [4];
    string spread [7];
    int best;
    int uncovered;
    crowded = '{"eco1/eight_pulses", "eco1/nine_pulses", "eco1/leading_edge", "eco1/trailing_edge"};
    crowd_check = 1;
    best = 0;
    uncovered = 0;
    foreach (crowded[index]) begin
      run_case(crowded[index]);
      if (case_cancelled > best)
        best = case_cancelled;
      count_uncovered();
      uncovered += case_uncovered;
      check_unbound_records();
    end

    // the records case holds the report FIFO full
    limited = '{"eco1/lanes_crowd", "eco1/records_crowd", "eco1/pair_margin", "eco1/bound_crowd"};
    foreach (limited[index]) begin
      run_case(limited[index], limited[index] == "eco1/records_crowd");
      count_uncovered();
      uncovered += case_uncovered;
      check_unbound_records();
    end

    // crowds that reach before their only unresolved peak's window, that keep a bound first peak, or
    // whose only peak is kept, crowds on one carrier whose peaks are all kept, a crowd on three carriers
    // with one bound peak, and a crowd whose sum clips the input: every sample of their spans must
    // still be cancelled or zeroed and flagged
    spread = '{"eco1/crowd_start", "eco1/crowd_kept", "eco1/crowd_lone", "eco1/carrier_kept", "eco1/carrier_start",
               "eco1/residual_crowd", "eco1/residual_clipped"};
    foreach (spread[index]) begin
      run_case(spread[index]);
      count_uncovered();
      uncovered += case_uncovered;
    end
    $display("FIGURE overlapping_pulses_per_channel %0d", best);
    $display("FIGURE uncancelled_unflagged_samples %0d", uncovered);
    test_resolution();
    test_residual();
  endtask

  // four resolved pulses on one carrier, 208 samples apart, without noise and on 2 LSB rms noise, on
  // +14 MHz and on +3 MHz: all four are bound and the residual check zeroes no sample, so every pulse is
  // cancelled
  task automatic test_residual();
    string resolved [4];
    int kept;
    resolved = '{"eco1/residual_resolved", "eco1/residual_noise", "eco1/residual_spaced", "eco1/residual_spaced_noise"};
    foreach (resolved[index]) begin
      run_case(resolved[index]);
      kept = 0;
      for (int pulse = 0; pulse < case_pulses; pulse++)
        if (cancelled[pulse])
          kept++;
      if (case_pulses != 4 || kept != case_pulses || blank_outputs != 0 || case_config[CFG_OVERFLOWS] != 0)
        fail($sformatf("case %s: %0d of %0d pulses cancelled, %0d samples zeroed and flagged, %0d overflows; all four must be cancelled and none zeroed",
                       case_name, kept, case_pulses, blank_outputs, case_config[CFG_OVERFLOWS]));
    end
  endtask

  // most pulses of one channel live at once with every one cancelled, and their closest spacing
  task automatic test_resolution();
    int best;
    int chosen;
    int overlap;
    int spacing;
    int distance;
    run_case("eco1/resolution");
    best = 0;
    chosen = -1;
    for (int index = 0; index < case_pulses; index++) begin
      if (!cancelled[index])
        continue;
      overlap = 0;
      for (int other = 0; other < case_pulses; other++)
        if (cancelled[other] && pulse_channel(other) == pulse_channel(index) &&
            pulse_first(other) <= pulse_first(index) && pulse_first(index) <= pulse_last(other))
          overlap++;
      if (overlap > best) begin
        best = overlap;
        chosen = index;
      end
    end
    spacing = 0;
    for (int index = 0; index < case_pulses && chosen >= 0; index++)
      for (int other = 0; other < case_pulses; other++) begin
        if (other == index || !cancelled[index] || !cancelled[other] ||
            pulse_channel(index) != pulse_channel(chosen) || pulse_channel(other) != pulse_channel(chosen) ||
            pulse_first(index) > pulse_first(chosen) || pulse_first(chosen) > pulse_last(index) ||
            pulse_first(other) > pulse_first(chosen) || pulse_first(chosen) > pulse_last(other))
          continue;
        distance = pulse_first(other) - pulse_first(index);
        if (distance > 0 && (spacing == 0 || distance < spacing))
          spacing = distance;
      end
    if (chosen >= 0)
      $display("case %s: %0d cancelled pulses live at once in channel %0d, %0d samples apart at the closest",
               case_name, best, pulse_channel(chosen), spacing);
    if (best != case_cancelled || best != case_config[CFG_OVERLAP])
      fail($sformatf("case %s: %0d cancelled pulses live at once in one channel, the model gives %0d",
                     case_name, best, case_config[CFG_OVERLAP]));
    $display("FIGURE resolved_pulses_per_channel %0d", best);
  endtask

  task automatic test_overflow();
    run_case("overflow");
    if (case_config[CFG_OVERFLOWS] == 0 || blank_outputs == 0)
      fail($sformatf("case overflow has %0d overflows and %0d blanked outputs, both must be nonzero",
                     case_config[CFG_OVERFLOWS], blank_outputs));
    test_noise();
  endtask

  // unresolved reports of the case as the model wrote them
  function automatic int expected_unresolved();
    int count;
    count = 0;
    for (int index = 0; index < case_reports; index++)
      if (report_words[3 * index][25])
        count++;
    return count;
  endfunction

  // detections on noise alone and weak pulses on noise, where the criterion depends on the noise
  task automatic test_noise();
    string noisy [4];
    string name;
    noisy = '{"eco1/noise_8", "eco1/noise_32", "eco1/weak_pulses_80", "eco1/weak_pulses_128"};
    foreach (noisy[index]) begin
      run_case(noisy[index]);
      check_unbound_records();
      name = noisy[index].substr(5, noisy[index].len() - 1);
      $display("case %s: %0d of %0d reports unresolved", case_name, reports_unresolved, report_match);
      if (reports_unresolved != expected_unresolved())
        fail($sformatf("case %s: %0d reports unresolved, the model gives %0d", case_name, reports_unresolved, expected_unresolved()));
      $display("FIGURE unresolved_flags_%s %0d", name, reports_unresolved);
    end
  endtask

  task automatic test_pairs();
    int labelled;
    run_case("pairs");
    labelled = 0;
    for (int index = 0; index < case_reports; index++)
      if (report_words[3 * index][19:18] != 2'd0)
        labelled++;
    $display("labelled reports: %0d", labelled);
    if (labelled == 0)
      fail("case pairs has no labelled report");
    // eco1/pair_threshold: the second peak of each pair on channels 0 to 2 finds the correlator
    // value at its label's delay equal to THRESHOLD, which labels it 1, 2 or 3; each report must be
    // the model's, label included
    run_case("eco1/pair_threshold");
    labelled = 0;
    for (int index = 0; index < case_reports; index++)
      if (report_words[3 * index][19:18] != 2'd0) begin
        labelled++;
        if (report_words[3 * index][19:18] != report_words[3 * index][17:16] + 2'd1)
          fail($sformatf("case %s: report %0d of channel %0d holds label %0d", case_name, index,
                         report_words[3 * index][17:16], report_words[3 * index][19:18]));
      end
    $display("labelled reports: %0d", labelled);
    if (labelled != 3)
      fail($sformatf("case %s has %0d labelled reports, not 3", case_name, labelled));
  endtask

  // A configuration update meets a peak's decision, in each channel: eco1/pair_update and
  // eco1/pair_update_1 to _3 sweep a train on channels 0 to 3, beside trains on the channels before
  // and after it. Every pulse of the swept train after the first is one trial: THRESHOLD raised by
  // UPDATE_RAISE and UPDATE go out at a moment that steps one sample cycle a trial, and the case's
  // THRESHOLD and UPDATE follow once the decision has passed. The raised THRESHOLD stops the swept
  // train's detection and not the others'. A peak found before the update lands keeps the
  // configuration it was found with, so its report must be the model's, label included; the swept
  // peaks lie within UPDATE_RAISE above the case's THRESHOLD, so a threshold of a later cycle labels
  // them 0.
  // The peak's correlator value is complete with input sample p + 135, and the specification puts
  // its detection at about p + 143. With a decimated sample to spare, the decision falls in slots
  // 4p + 541 to 4p + 604 of the peak's channel. The update lands 10 to 17 cycles after the edge that
  // restarts the fabric clock: UPDATE's data phase ends three fabric cycles later, the request may
  // take two more to rise, and it then passes a two-stage synchronizer. Restart edges from slot
  // 4p + 522 to 4p + 597 therefore put the update ahead of any such decision in the first trials and
  // after it in the last.
  localparam int UPDATE_RAISE = 256;
  localparam int UPDATE_SWEEP_FIRST = 522;
  localparam int UPDATE_SWEEP_TRIALS = 76;
  localparam int UPDATE_RESTORE = 640;
  localparam int UPDATE_RESTART_LEAD = 12;
  localparam int UPDATE_READ_MARGIN = 64;
  localparam int UPDATE_RELEASE = 1344;

  logic [31:0] update_word0 [MAX_REPORTS];
  logic [31:0] update_word1 [MAX_REPORTS];
  logic [31:0] update_word2 [MAX_REPORTS];
  int update_reads = 0;

  // reports as they come, until the FIFO is empty after a given sample edge
  task automatic update_read_reports(input int until_edge);
    logic [31:0] status;
    forever begin
      read_status(status);
      if (status[12:8] != 5'd0 && update_reads < MAX_REPORTS) begin
        transfers_clear();
        transfer_add(0, ADDR_REPORT0, 32'd0);
        transfer_add(0, ADDR_REPORT1, 32'd0);
        transfer_add(0, ADDR_REPORT2, 32'd0);
        ahb_run();
        expect_okay_all("report read");
        update_word0[update_reads] = transfer_rdata[0];
        update_word1[update_reads] = transfer_rdata[1];
        update_word2[update_reads] = transfer_rdata[2];
        update_reads++;
      end else if (sample_edge >= until_edge) begin
        break;
      end else begin
        repeat (4) @(posedge fabric_clk);
      end
    end
  endtask

  task automatic test_pair_update();
    sweep_pair_update("eco1/pair_update", 0);
    sweep_pair_update("eco1/pair_update_1", 1);
    sweep_pair_update("eco1/pair_update_2", 2);
    sweep_pair_update("eco1/pair_update_3", 3);
  endtask

  task automatic sweep_pair_update(input string name, input int channel);
    bit found [MAX_REPORTS];
    int sweep [MAX_REPORTS];
    int sweeps;
    int release_slot [16];
    int restart;
    int base;
    int next;
    int model;
    int record;
    int records;
    logic [31:0] wanted;
    int with_report;
    int without_report;
    int first_found;
    int last_lost;
    reset_both();
    load_case(name);

    // the reports of the swept channel, one a trial after the first
    sweeps = 0;
    for (int index = 0; index < case_reports; index++)
      if (report_words[3 * index][17:16] == 2'(channel))
        sweep[sweeps++] = index;
    if (sweeps != UPDATE_SWEEP_TRIALS + 1) begin
      fail($sformatf("case %s has %0d reports on channel %0d, the sweep needs %0d", case_name, sweeps, channel,
                     UPDATE_SWEEP_TRIALS + 1));
      finish_run();
    end
    program_config();

    // the output is not the model's once a peak is lost
    idle_mode = IDLE_NONE;
    stream_output_checked = 0;
    update_reads = 0;
    stream_start(case_lines);
    wait (lines_driven > 0);
    for (int trial = 0; trial < UPDATE_SWEEP_TRIALS; trial++) begin
      base = stream_start_edge + sample_slot(report_words[3 * sweep[trial + 1]][17:16], report_words[3 * sweep[trial + 1]][15:0]);
      restart = base + UPDATE_SWEEP_FIRST + trial;

      // the update from a restarted fabric clock
      wait (sample_edge >= restart - UPDATE_RESTART_LEAD);
      fabric_restart_edge = restart;
      wait (fabric_restart_edge < 0);
      #(DRIVE_DELAY);
      if (fabric_restart_late) begin
        fail($sformatf("trial %0d: the fabric clock was restarted after sample edge %0d", trial, restart));
        finish_run();
      end
      transfers_clear();
      transfer_add(1, ADDR_THRESHOLD, case_config[CFG_THRESHOLD] + UPDATE_RAISE);
      transfer_add(1, ADDR_UPDATE, 32'd1);
      ahb_run(1);
      expect_okay_all("configuration update in the sweep");
      wait_status_clear(STATUS_UPDATE_BUSY, "the update of a trial");

      // the case's THRESHOLD again, for the next pulse
      wait (sample_edge >= base + UPDATE_RESTORE);
      transfers_clear();
      transfer_add(1, ADDR_THRESHOLD, case_config[CFG_THRESHOLD]);
      transfer_add(1, ADDR_UPDATE, 32'd1);
      ahb_run();
      expect_okay_all("configuration restored in the sweep");
      wait_status_clear(STATUS_UPDATE_BUSY, "the update that restores THRESHOLD");
      if (trial + 1 < UPDATE_SWEEP_TRIALS)
        update_read_reports(stream_start_edge + sample_slot(report_words[3 * sweep[trial + 2]][17:16],
                                                            report_words[3 * sweep[trial + 2]][15:0]) +
                            UPDATE_SWEEP_FIRST + trial + 1 - UPDATE_RESTART_LEAD - UPDATE_READ_MARGIN);
    end
    wait (stream_done);
    update_read_reports(stream_start_edge + report_bind_slot(case_reports - 1) + UPDATE_READ_MARGIN);

    // each report against the model's peak of its time stamp, with the record that the binds of
    // the peaks found leave free
    foreach (found[index])
      found[index] = 0;
    foreach (release_slot[index])
      release_slot[index] = 0;
    records = case_config[CFG_RECORD_LIMIT] > 16 ? 16 : case_config[CFG_RECORD_LIMIT];
    next = 0;
    for (int index = 0; index < update_reads; index++) begin
      model = -1;
      for (int candidate = next; candidate < case_reports && model < 0; candidate++)
        if (update_word0[index][17:0] === report_words[3 * candidate][17:0])
          model = candidate;
      if (model < 0) begin
        fail($sformatf("case %s: report %h %h %h matches no peak of the model from report %0d on", case_name,
                       update_word0[index], update_word1[index], update_word2[index], next));
        continue;
      end
      next = model + 1;
      found[model] = 1;
      record = 0;
      while (record < records && report_bind_slot(model) < release_slot[record])
        record++;
      if (record < records)
        release_slot[record] = sample_slot(report_words[3 * model][17:16], report_words[3 * model][15:0] + UPDATE_RELEASE);
      wanted = report_words[3 * model];
      wanted[24:21] = 4'(record);
      if (update_word0[index][19:18] !== wanted[19:18])
        fail($sformatf("case %s: the peak at %0d reads label %0d where THRESHOLD %0d and ALPHA 0x%02h give %0d", case_name,
                       wanted[15:0], update_word0[index][19:18], case_config[CFG_THRESHOLD], case_config[CFG_ALPHA], wanted[19:18]));
      else if (update_word0[index] !== wanted || update_word1[index] !== report_words[3 * model + 1] ||
               update_word2[index] !== report_words[3 * model + 2])
        fail($sformatf("case %s: expected %h %h %h for the peak at %0d, read %h %h %h", case_name, wanted,
                       report_words[3 * model + 1], report_words[3 * model + 2], wanted[15:0],
                       update_word0[index], update_word1[index], update_word2[index]));
    end
    if (!found[sweep[0]])
      fail($sformatf("case %s: no report of the first peak, at %0d", case_name, report_words[3 * sweep[0]][15:0]));

    // the sweep must straddle the decision, once
    with_report = 0;
    without_report = 0;
    first_found = -1;
    last_lost = -1;
    for (int trial = 0; trial < UPDATE_SWEEP_TRIALS; trial++) begin
      $display("trial %0d: update from slot 4p + %0d of the peak at %0d, %s", trial, UPDATE_SWEEP_FIRST + trial,
               report_words[3 * sweep[trial + 1]][15:0], found[sweep[trial + 1]] ? "reported" : "not reported");
      if (found[sweep[trial + 1]]) begin
        with_report++;
        if (first_found < 0)
          first_found = trial;
      end else begin
        without_report++;
        last_lost = trial;
      end
    end
    $display("case %s: update swept over slots 4p + %0d to 4p + %0d, %0d trials, %0d without the peak's report, %0d with it",
             case_name, UPDATE_SWEEP_FIRST, UPDATE_SWEEP_FIRST + UPDATE_SWEEP_TRIALS - 1, UPDATE_SWEEP_TRIALS, without_report, with_report);
    if (with_report == 0 || without_report == 0)
      fail($sformatf("case %s: the sweep does not straddle the decision (%0d trials with the report, %0d without)",
                     case_name, with_report, without_report));
    else if (last_lost > first_found)
      fail($sformatf("case %s: a peak is lost in trial %0d after one was found in trial %0d", case_name, last_lost, first_found));
    ahb_check("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, 32'd0);
    ahb_check("LOST_COUNT", ADDR_LOST_COUNT, 32'd0);
    stream_output_checked = 1;
    print_latency();
  endtask

  task automatic test_gaps();
    int gap_outputs;
    run_case("eco1/gaps");
    gap_outputs = 0;
    for (int line = 0; line < case_lines; line++)
      if (!expected[line][27])
        gap_outputs++;
    if (case_config[CFG_ORDER_ERRORS] == 0 || gap_outputs == 0)
      fail($sformatf("case gaps has %0d order errors and %0d invalid slots, both must be nonzero",
                     case_config[CFG_ORDER_ERRORS], gap_outputs));
  endtask

  // sample reset alone in mid-traffic of quiet, then restart from the third edge after release
  task automatic test_sample_reset();
    int reset_line;
    int pending;
    logic [31:0] status;
    logic [31:0] unused;
    reset_both();
    load_case("quiet");
    program_config();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT);

    // reset once some output has been checked and a report waits in the FIFO
    reset_line = LATENCY + 512;
    if (case_reports > 0 && report_bind_slot(0) + 256 > reset_line)
      reset_line = report_bind_slot(0) + 256;
    if (case_reports == 0 || reset_line >= case_lines)
      fail($sformatf("case quiet binds no report before slot %0d of its %0d, so the FIFO flush is untested", reset_line, case_lines));
    if (reset_line >= case_lines)
      reset_line = case_lines - 1;
    pending = 0;
    for (int index = 0; index < case_reports; index++)
      if (report_bind_slot(index) + 64 < reset_line)
        pending++;
    if (pending > 16)
      pending = 16;

    stream_start(reset_line);
    wait_lines(reset_line - 16);
    read_status(status);
    if (status[12:8] < pending)
      fail($sformatf("FIFO level %0d before the sample reset, expected at least %0d", status[12:8], pending));
    if (pending > 0) begin
      transfers_clear();
      transfer_add(0, ADDR_REPORT0, 32'd0);
      transfer_add(0, ADDR_REPORT1, 32'd0);
      ahb_run();
      expect_equal("REPORT0 of the head report", transfer_rdata[0], report_words[0]);
      expect_equal("REPORT1 of the head report", transfer_rdata[1], report_words[1]);
      check_irq(1'b1, "with reports waiting and REPORT enabled");
    end
    wait (stream_done);

    // inputs stay valid with a wrong tag through the reset and the two cycles after it
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b0;
    check_count = sample_edge - check_base + 1;
    idle_mode = IDLE_VALID_LOW;
    load_case("restart");
    drive_junk(0);

    repeat (4) @(posedge fabric_clk);
    read_status(status);
    if (!status[1])
      fail($sformatf("STATUS %h does not show SAMPLE_DOWN four fabric cycles into the sample reset", status));
    if (status[12:8] != 5'd0)
      fail($sformatf("FIFO level %0d during the sample reset", status[12:8]));
    check_irq(1'b0, "during the sample reset");
    ahb_check("OVERFLOW_COUNT while down", ADDR_OVERFLOW_COUNT, 32'd0);
    ahb_check("ORDER_COUNT while down", ADDR_ORDER_COUNT, 32'd0);
    ahb_read(ADDR_REPORT2, unused, 1);
    ahb_read(ADDR_REPORT0, unused, 1);
    ahb_write(ADDR_UPDATE, 32'd1, 1);
    ahb_write(ADDR_RECORD_SELECT, 32'd1, 1);
    ahb_read(ADDR_RECORD0, unused, 1);

    // restart's configuration goes out with the automatic update
    write_config(0);

    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b1;
    idle_mode = IDLE_ZERO;
    drive_junk(1);
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    drive_junk(2);
    stream_and_check(0, 0, 1);
    print_latency();
  endtask

  // fabric reset alone in mid-traffic of quiet; the sample stream must not notice
  task automatic test_fabric_reset();
    int reset_line;
    int replica_end;
    logic [31:0] status;
    reset_both();
    load_case("quiet");
    program_config();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT);

    // the reset configuration reaches the sample domain for a while, so reset clear of every replica
    reset_line = LATENCY + 512;
    for (int index = 0; index < case_reports; index++) begin
      replica_end = 4 * (report_words[3 * index][15:0] + 1351) + 256;
      if (replica_end > reset_line)
        reset_line = replica_end;
    end
    if (reset_line + 768 > case_lines) begin
      fail($sformatf("case quiet has %0d slots, the fabric reset needs %0d", case_lines, reset_line + 768));
      finish_run();
    end

    // all reports but the last are read before the reset
    reader_start(1, case_reports > 0 ? case_reports - 1 : 0);
    stream_start(case_lines);
    report_reader(reset_line);
    wait_lines(reset_line);
    if (case_reports > 0) begin
      read_status(status);
      if (status[12:8] != 5'd1)
        fail($sformatf("FIFO level %0d before the fabric reset, expected 1", status[12:8]));
      check_irq(1'b1, "with a report waiting and REPORT enabled");
    end else begin
      $display("note: case quiet has no report, the FIFO flush by a fabric reset is not seen");
    end

    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    check_fabric_reset_outputs(4);

    // first transfer in the cycle after the release, then the reset values
    transfers_clear();
    transfer_add(1, ADDR_THRESHOLD, case_config[CFG_THRESHOLD]);
    transfer_add(0, ADDR_THRESHOLD, 32'd0);
    transfer_add(0, ADDR_ID, 32'd0);
    transfer_add(0, ADDR_CONTROL, 32'd0);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    transfer_add(0, ADDR_LANE_MASK, 32'd0);
    transfer_add(0, ADDR_RECORD_LIMIT, 32'd0);
    transfer_add(0, ADDR_IRQ_ENABLE, 32'd0);
    transfer_add(0, ADDR_RECORD_SELECT, 32'd0);
    transfer_add(0, ADDR_RECORD0, 32'd0);
    transfer_add(0, ADDR_RECORD1, 32'd0);
    transfer_add(0, ADDR_RECORD2, 32'd0);
    release_fabric_with_transfers();
    expect_okay_all("transfers after the fabric reset");
    expect_equal("THRESHOLD written in the first cycle", transfer_rdata[1], case_config[CFG_THRESHOLD] & 32'hFFFF);
    expect_equal("ID", transfer_rdata[2], ID_VALUE);
    expect_equal("CONTROL reset value", transfer_rdata[3], 32'd0);
    expect_equal("ALPHA reset value", transfer_rdata[4], 32'h40);
    expect_equal("LANE_MASK reset value", transfer_rdata[5], lane_mask_all);
    expect_equal("RECORD_LIMIT reset value", transfer_rdata[6], 32'd16);
    expect_equal("IRQ_ENABLE reset value", transfer_rdata[7], 32'd0);
    expect_equal("RECORD_SELECT reset value", transfer_rdata[8], 32'd0);
    expect_equal("RECORD0 reset value", transfer_rdata[9], 32'd0);
    expect_equal("RECORD1 reset value", transfer_rdata[10], 32'd0);
    expect_equal("RECORD2 reset value", transfer_rdata[11], 32'd0);
    $display("first transfer after the fabric reset: %0d wait states", transfer_waits[0]);

    wait_status_clear(STATUS_SAMPLE_DOWN | STATUS_UPDATE_BUSY, "the update after the fabric reset");
    read_status(status);
    if (status[12:8] != 5'd0)
      fail($sformatf("FIFO level %0d after the fabric reset", status[12:8]));
    program_config();

    // the report left in the FIFO is gone, later ones may follow
    reader_start(0, MAX_REPORTS);
    report_match = case_reports > 0 ? case_reports - 1 : 0;
    report_reader(UNTIL_CHECKED);
    drain_reports();
    if (case_reports > 0 && report_match == case_reports)
      fail("the report waiting at the fabric reset was read after it");
    if (case_config[CFG_OVERFLOWS] == 0 && case_config[CFG_ORDER_ERRORS] == 0) begin
      ahb_check("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, 32'd0);
      ahb_check("ORDER_COUNT", ADDR_ORDER_COUNT, 32'd0);
    end
    ahb_check("LOST_COUNT", ADDR_LOST_COUNT, 32'd0);
    print_latency();
  endtask

  // register behaviour with no traffic
  task automatic check_register_access();
    logic [31:0] status;

    // write masks and unmapped addresses
    transfers_clear();
    transfer_add(1, ADDR_CONTROL, 32'hFFFF_FFFF);
    transfer_add(1, ADDR_THRESHOLD, 32'hFFFF_FFFF);
    transfer_add(1, ADDR_ALPHA, 32'hFFFF_FFFF);
    transfer_add(1, ADDR_LANE_MASK, 32'hFFFF_FFFF);
    transfer_add(1, ADDR_RECORD_LIMIT, 32'hFFFF_FFFF);
    transfer_add(1, ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    transfer_add(0, ADDR_CONTROL, 32'd0);
    transfer_add(0, ADDR_THRESHOLD, 32'd0);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    transfer_add(0, ADDR_LANE_MASK, 32'd0);
    transfer_add(0, ADDR_RECORD_LIMIT, 32'd0);
    transfer_add(0, ADDR_IRQ_ENABLE, 32'd0);
    transfer_add(0, ADDR_UNMAPPED, 32'd0);
    transfer_add(1, ADDR_UNMAPPED, 32'hFFFF_FFFF);
    transfer_add(0, ADDR_UNMAPPED, 32'd0);
    transfer_add(0, ADDR_UPDATE, 32'd0);
    ahb_run();
    expect_okay_all("register access");
    expect_equal("CONTROL mask", transfer_rdata[6], 32'h3);
    expect_equal("THRESHOLD mask", transfer_rdata[7], 32'hFFFF);
    expect_equal("ALPHA mask", transfer_rdata[8], 32'hFF);
    expect_equal("LANE_MASK mask", transfer_rdata[9], lane_mask_all);
    expect_equal("RECORD_LIMIT mask", transfer_rdata[10], 32'h1F);
    expect_equal("IRQ_ENABLE mask", transfer_rdata[11], 32'hF);
    expect_equal("unmapped read", transfer_rdata[12], 32'd0);
    expect_equal("unmapped read after a write", transfer_rdata[14], 32'd0);
    expect_equal("UPDATE read", transfer_rdata[15], 32'd0);

    // illegal size and alignment end in ERROR and change nothing
    ahb_write(ADDR_THRESHOLD, 32'h0000_1234);
    transfers_clear();
    transfer_add(1, ADDR_THRESHOLD, 32'h0000_5678, 3'd1);
    transfer_add(1, ADDR_THRESHOLD + 12'd2, 32'h0000_9ABC);
    transfer_add(1, ADDR_ALPHA, 32'h0000_0011, 3'd0);
    transfer_add(0, ADDR_THRESHOLD, 32'd0, 3'd3);
    transfer_add(0, ADDR_THRESHOLD, 32'd0);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    ahb_run();
    for (int index = 0; index < 4; index++)
      if (!transfer_error[index])
        fail($sformatf("illegal transfer %0d (size %0d, address 0x%03h) answered OKAY", index, transfer_size[index], transfer_addr[index]));
    if (transfer_error[4] || transfer_error[5])
      fail("legal read after an ERROR answered ERROR");
    expect_equal("THRESHOLD after illegal writes", transfer_rdata[4], 32'h1234);
    expect_equal("ALPHA after an illegal write", transfer_rdata[5], 32'hFF);

    // only selected NONSEQ and SEQ transfers act
    transfers_clear();
    transfer_add(1, ADDR_THRESHOLD, 32'h0000_4321);
    transfer_kind(2'b10, 0);
    transfer_add(1, ADDR_THRESHOLD, 32'h0000_8765);
    transfer_kind(2'b00, 1);
    transfer_add(1, ADDR_CONTROL, 32'h0000_0001);
    transfer_add(1, ADDR_THRESHOLD, 32'h0000_0FED);
    transfer_kind(2'b11, 1);
    transfer_add(1, ADDR_ALPHA, 32'h0000_0022);
    transfer_kind(2'b11, 1);
    transfer_add(0, ADDR_CONTROL, 32'd0);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    transfer_kind(2'b00, 1);
    transfer_add(0, ADDR_THRESHOLD, 32'd0);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    transfer_kind(2'b11, 1);
    ahb_run();
    expect_okay_all("transfer kinds");
    expect_equal("CONTROL after a NONSEQ write", transfer_rdata[5], 32'h1);
    expect_equal("THRESHOLD after unselected, IDLE and SEQ writes", transfer_rdata[7], 32'h0FED);
    expect_equal("ALPHA after a SEQ write", transfer_rdata[8], 32'h22);

    // a second UPDATE waits for the first
    transfers_clear();
    transfer_add(1, ADDR_UPDATE, 32'd1);
    transfer_add(0, ADDR_STATUS, 32'd0);
    transfer_add(1, ADDR_UPDATE, 32'd1);
    ahb_run();
    expect_okay_all("back-to-back updates");
    if (!transfer_rdata[1][0])
      fail($sformatf("STATUS %h right after UPDATE does not show UPDATE_BUSY", transfer_rdata[1]));
    if (transfer_waits[2] == 0)
      fail("a second UPDATE during a running update took no wait state");
    wait_status_clear(STATUS_UPDATE_BUSY, "two updates");

    ahb_check("IRQ_STATUS", ADDR_IRQ_STATUS, 32'd0);
    check_irq(1'b0, "with nothing pending");

    // record read of the cleared record file; the second select waits for the first read
    transfers_clear();
    transfer_add(1, ADDR_RECORD_SELECT, 32'h0000_0007);
    transfer_add(1, ADDR_RECORD_SELECT, 32'h0000_0005);
    ahb_run();
    expect_okay_all("record select");
    wait_status_set(STATUS_RECORD_READY, "the record read");
    transfers_clear();
    transfer_add(0, ADDR_RECORD_SELECT, 32'd0);
    transfer_add(0, ADDR_RECORD0, 32'd0);
    transfer_add(0, ADDR_RECORD1, 32'd0);
    transfer_add(0, ADDR_RECORD2, 32'd0);
    ahb_run();
    expect_okay_all("record read");
    expect_equal("RECORD_SELECT", transfer_rdata[0], 32'd5);
    expect_equal("RECORD0 after reset", transfer_rdata[1], 32'd0);
    expect_equal("RECORD1 after reset", transfer_rdata[2], 32'd0);
    expect_equal("RECORD2 after reset", transfer_rdata[3], 32'd0);

    // back to the reset configuration
    transfers_clear();
    transfer_add(1, ADDR_CONTROL, 32'd0);
    transfer_add(1, ADDR_THRESHOLD, 32'hFFFF);
    transfer_add(1, ADDR_ALPHA, 32'h40);
    transfer_add(1, ADDR_LANE_MASK, lane_mask_all);
    transfer_add(1, ADDR_RECORD_LIMIT, 32'd16);
    transfer_add(1, ADDR_IRQ_ENABLE, 32'd0);
    transfer_add(1, ADDR_UPDATE, 32'd1);
    ahb_run();
    expect_okay_all("reset configuration");
    wait_status_clear(STATUS_UPDATE_BUSY, "the update");
    read_status(status);
    if (status[12:8] != 5'd0)
      fail($sformatf("FIFO level %0d with no traffic", status[12:8]));
  endtask

  // transfers in the first fabric cycle after each reset ends
  task automatic test_first_access();
    logic [31:0] status;
    logic [31:0] data;

    // both resets, fabric last
    drive_defaults();
    check_fabric_reset_outputs(4);
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b1;
    transfers_clear();
    transfer_add(1, ADDR_THRESHOLD, 32'h0000_2468);
    transfer_add(0, ADDR_THRESHOLD, 32'd0);
    transfer_add(0, ADDR_ID, 32'd0);
    release_fabric_with_transfers();
    idle_mode = IDLE_ZERO;
    expect_okay_all("first transfers after both resets");
    expect_equal("THRESHOLD written in the first cycle after both resets", transfer_rdata[1], 32'h2468);
    expect_equal("ID after both resets", transfer_rdata[2], ID_VALUE);
    wait_status_clear(STATUS_SAMPLE_DOWN | STATUS_UPDATE_BUSY, "both domains up and the reset update");
    discover_lanes();
    check_register_access();

    // sample reset alone
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b0;
    idle_mode = IDLE_VALID_LOW;
    wait_status_set(STATUS_SAMPLE_DOWN, "SAMPLE_DOWN");
    transfers_clear();
    transfer_add(0, ADDR_REPORT2, 32'd0);
    transfer_add(1, ADDR_UPDATE, 32'd1);
    transfer_add(1, ADDR_RECORD_SELECT, 32'd3);
    transfer_add(0, ADDR_RECORD1, 32'd0);
    transfer_add(0, ADDR_RECORD_SELECT, 32'd0);
    transfer_add(1, ADDR_ALPHA, 32'h0000_0055);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    ahb_run();
    for (int index = 0; index < 5; index++)
      if (!transfer_error[index])
        fail($sformatf("access to 0x%03h while the sample domain is down answered OKAY", transfer_addr[index]));
    if (transfer_error[5] || transfer_error[6])
      fail("configuration register access while the sample domain is down answered ERROR");
    expect_equal("ALPHA written while the sample domain is down", transfer_rdata[6], 32'h55);

    // release in the sample domain, access in the next fabric cycle
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b1;
    idle_mode = IDLE_ZERO;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    transfers_clear();
    transfer_add(1, ADDR_CONTROL, 32'h0000_0002);
    transfer_add(0, ADDR_CONTROL, 32'd0);
    transfer_add(0, ADDR_ID, 32'd0);
    ahb_run(1);
    expect_okay_all("first transfers after the sample reset");
    expect_equal("CONTROL written in the first cycle after the sample reset", transfer_rdata[1], 32'd2);
    expect_equal("ID after the sample reset", transfer_rdata[2], ID_VALUE);
    wait_status_clear(STATUS_SAMPLE_DOWN | STATUS_UPDATE_BUSY, "the update after the sample reset");
    ahb_check("REPORT2 with an empty FIFO", ADDR_REPORT2, 32'd0);
    ahb_check("RECORD_SELECT after a refused write", ADDR_RECORD_SELECT, 32'd5);
    ahb_write(ADDR_UPDATE, 32'd1);
    wait_status_clear(STATUS_UPDATE_BUSY, "an update after the sample reset");

    // fabric reset alone
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b0;
    check_fabric_reset_outputs(3);
    transfers_clear();
    transfer_add(1, ADDR_RECORD_LIMIT, 32'h0000_0009);
    transfer_add(0, ADDR_RECORD_LIMIT, 32'd0);
    transfer_add(0, ADDR_CONTROL, 32'd0);
    transfer_add(0, ADDR_ALPHA, 32'd0);
    release_fabric_with_transfers();
    expect_okay_all("first transfers after the fabric reset");
    expect_equal("RECORD_LIMIT written in the first cycle after the fabric reset", transfer_rdata[1], 32'd9);
    expect_equal("CONTROL after the fabric reset", transfer_rdata[2], 32'd0);
    expect_equal("ALPHA after the fabric reset", transfer_rdata[3], 32'h40);
    wait_status_clear(STATUS_SAMPLE_DOWN | STATUS_UPDATE_BUSY, "the update after the fabric reset");
    read_status(status);
    if (status[12:8] != 5'd0)
      fail($sformatf("FIFO level %0d after the fabric reset", status[12:8]));
    ahb_check("OVERFLOW_COUNT", ADDR_OVERFLOW_COUNT, 32'd0);
    ahb_check("ORDER_COUNT", ADDR_ORDER_COUNT, 32'd0);
    ahb_check("LOST_COUNT", ADDR_LOST_COUNT, 32'd0);
    ahb_check("IRQ_STATUS", ADDR_IRQ_STATUS, 32'd0);
    ahb_write(ADDR_RECORD_SELECT, 32'd2);
    wait_status_set(STATUS_RECORD_READY, "a record read after the fabric reset");
    ahb_check("RECORD2 after the fabric reset", ADDR_RECORD2, 32'd0);
  endtask

  // BIST entered in mid-stream of quiet, every SRAM tested, then restart streamed
  task automatic test_bist();
    int bist_line;
    int entry_line;
    int entry_edge;
    int bound;
    int overflows_before;
    int order_before;
    logic [31:0] data;
    reset_both();
    load_case("quiet");
    program_config();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT);
    bist_line = LATENCY + 1024;
    if (bist_line >= case_lines - 16) begin
      fail($sformatf("case quiet has %0d slots, BIST entry needs %0d", case_lines, bist_line + 16));
      finish_run();
    end

    reader_start(1, MAX_REPORTS);
    stream_start(case_lines);
    report_reader(bist_line);
    wait_lines(bist_line);
    bist_enable = 1'b1;
    entry_line = lines_driven;
    entry_edge = sample_edge + 1;
    check_count = entry_edge - 1 - check_base + 1;
    tolerance_count = case_lines;
    tolerance_end = entry_edge + 8;
    idle_mode = IDLE_VALID_LOW;
    for (int cycle = 0; cycle < 16 && bist_ready !== 1'b1; cycle++)
      wait_sample_cycles(1);
    if (bist_ready !== 1'b1) begin
      fail("bist_ready not high 16 cycles after bist_enable");
      finish_run();
    end
    $display("bist_ready %0d cycles after the edge that sampled bist_enable", sample_edge - entry_edge);
    build_bist_program();
    bist_run();
    $display("BIST reads checked: %0d in %0d commands", bist_reads, command_total);
    stream_stop = 1;
    wait (stream_done);

    // quiet's reports bound before entry, and the counts that restart adds to
    drain_reports();
    bound = 0;
    for (int index = 0; index < case_reports; index++)
      if (report_bind_slot(index) + 64 < entry_line)
        bound++;
    if (report_match < bound)
      fail($sformatf("%0d reports of quiet read after BIST entry, %0d were bound before it", report_match, bound));
    for (int index = 0; index < report_match; index++)
      if (report_bind_slot(index) > entry_line)
        fail($sformatf("report %0d of quiet was bound after BIST entry", index));
    ahb_read(ADDR_OVERFLOW_COUNT, data);
    overflows_before = data;
    ahb_read(ADDR_ORDER_COUNT, data);
    order_before = data;

    // restart's configuration is loaded while BIST holds the path
    load_case("restart");
    program_config();
    ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
    ahb_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);

    @(posedge sample_clk);
    #(DRIVE_DELAY);
    bist_enable = 1'b0;
    wait_sample_cycles(4);
    if (bist_ready !== 1'b0)
      fail("bist_ready still high four cycles after bist_enable fell");
    wait_sample_cycles(16);
    idle_mode = IDLE_ZERO;
    stream_and_check(overflows_before, order_before);
    print_latency();
    test_bist_resets();
  endtask

  // sample resets during BIST
  localparam int RESET_HOLD_EDGES = 12;
  localparam int REENTRY_READY_EDGE = 8;

  task automatic bist_idle();
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  localparam int HOLD_NONE = 0;
  localparam int HOLD_FIRST = 1;
  localparam int HOLD_LAST = 2;

  // a write and its read-back twice on one SRAM, with the write that stays on the pins through a
  // reset last before it or first after it
  function automatic void build_reset_program(input int select, input int seed, input int hold);
    logic [63:0] ones;
    ones = 64'hFFFF_FFFF_FFFF_FFFF;
    command_total = 0;
    if (hold == HOLD_FIRST) begin
      command_add(select, 1, 1, 0, 8'h5A, bist_pattern(select, 8'h5A, 60), ones);
      command_add(select, 1, 0, 1, 8'h5A, 64'd0, 64'd0);
    end
    command_add(select, 1, 1, 0, 8'h3C, bist_pattern(select, 8'h3C, seed), ones);
    command_add(select, 1, 0, 1, 8'h3C, 64'd0, 64'd0);
    command_add(select, 1, 1, 0, 8'hC3, bist_pattern(select, 8'hC3, seed), ones);
    command_add(select, 1, 0, 1, 8'hC3, 64'd0, 64'd0);
    if (hold == HOLD_LAST)
      command_add(select, 1, 1, 0, 8'h5A, bist_pattern(select, 8'h5A, 60), ones);
  endfunction

  // asserted at the current time, held, and released just after an edge
  task automatic sample_reset_in_bist(input string phase, input bit enable_after, input bit keep_pins = 0);
    sample_rst_n = 1'b0;
    idle_mode = IDLE_VALID_LOW;
    if (!keep_pins)
      bist_idle();
    #(OUTPUT_DELAY);
    if (bist_ready !== 1'b0 || bist_dout !== 64'd0)
      fail($sformatf("sample reset %s: bist_ready %b, bist_dout %h just after the reset fell, expected 0 and 0", phase, bist_ready, bist_dout));
    for (int edge_count = 1; edge_count <= RESET_HOLD_EDGES; edge_count++) begin
      @(posedge sample_clk);
      #(DRIVE_DELAY);
      if (bist_ready !== 1'b0 || bist_dout !== 64'd0)
        fail($sformatf("sample reset %s: bist_ready %b, bist_dout %h at edge %0d of the reset", phase, bist_ready, bist_dout, edge_count));
    end
    bist_enable = enable_after;
    sample_rst_n = 1'b1;
  endtask

  // bist_enable stays high through the release, and the edge count stops in the first cycle of bist_ready
  task automatic bist_ready_after_release(input string phase, input int ready_wanted);
    int ready_edge;
    ready_edge = 0;
    for (int edge_count = 1; edge_count <= REENTRY_READY_EDGE + 16 && ready_edge == 0; edge_count++) begin
      @(posedge sample_clk);
      #(DRIVE_DELAY);
      if (bist_ready === 1'b1)
        ready_edge = edge_count;
      else if (bist_ready !== 1'b0)
        fail($sformatf("sample reset %s: bist_ready is %b after the release", phase, bist_ready));
    end
    if (ready_edge == 0) begin
      fail($sformatf("sample reset %s: bist_ready not high %0d edges after the release", phase, REENTRY_READY_EDGE + 16));
      finish_run();
    end
    if (ready_edge != ready_wanted)
      fail($sformatf("sample reset %s: bist_ready rose after edge %0d from the release, expected %0d", phase, ready_edge, ready_wanted));
  endtask

  // the first command goes out in the first cycle of bist_ready
  task automatic bist_reenter(input string phase, input int select, input int seed, input bit held);
    bist_ready_after_release(phase, REENTRY_READY_EDGE);
    build_reset_program(select, seed, held ? HOLD_FIRST : HOLD_NONE);
    bist_reads = 0;
    bist_run(1);
    if (bist_reads != (held ? 3 : 2))
      fail($sformatf("sample reset %s: %0d BIST reads checked after re-entry", phase, bist_reads));
  endtask

  // commands from the current drive point, then idle edges, then the reset offset ns after the last edge
  task automatic bist_reset_in_test(input string phase, input int select, input int seed, input bit hold,
                                    input int idle_edges, input real offset);
    int last_step;
    build_reset_program(select, seed, hold ? HOLD_LAST : HOLD_NONE);
    last_step = command_total + idle_edges;
    for (int step = 0; step <= last_step; step++) begin
      if (step > 0) begin
        @(posedge sample_clk);
        #(DRIVE_DELAY);
      end
      if (bist_ready !== 1'b1)
        fail($sformatf("sample reset %s: bist_ready fell before the reset", phase));
      if (step >= 4 && step - 4 < command_total && command_check[step - 4] && bist_dout !== command_read[step - 4])
        fail($sformatf("sample reset %s: BIST read of SRAM %0d address 0x%02h before the reset: expected %h, bist_dout %h",
                       phase, command_select[step - 4], command_addr[step - 4], command_read[step - 4], bist_dout));
      if (step < command_total) begin
        bist_select = command_select[step];
        bist_men = command_men[step];
        bist_wen = command_wen[step];
        bist_ren = command_ren[step];
        bist_addr = command_addr[step];
        bist_din = command_din[step];
        bist_mask = command_mask[step];
      end else if (!hold) begin
        bist_idle();
      end
    end
    if (offset > DRIVE_DELAY)
      #(offset - DRIVE_DELAY);
    sample_reset_in_bist(phase, 1'b1, hold);
    bist_reenter(phase, select, seed + 1, hold);
  endtask

  // BIST requested, then the reset after the edge that sampled bist_enable and later ones
  task automatic bist_reset_in_entry(input int phase_edges, input int select, input int seed);
    string phase;
    phase = $sformatf("in entry, %0d edges after bist_enable was sampled", phase_edges);
    bist_enable = 1'b1;
    repeat (phase_edges + 1) @(posedge sample_clk);
    #(DRIVE_DELAY);
    if (bist_ready !== 1'b0)
      fail($sformatf("sample reset %s: bist_ready already high", phase));
    sample_reset_in_bist(phase, 1'b1);
    bist_reenter(phase, select, seed, 0);
  endtask

  // BIST left, and the reset after the edge that sampled bist_enable low and later ones
  task automatic bist_reset_in_exit(input int phase_edges);
    string phase;
    phase = $sformatf("in exit, %0d edges after bist_enable was sampled low", phase_edges);
    bist_enable = 1'b0;
    repeat (phase_edges + 1) @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_reset_in_bist(phase, 1'b0);
  endtask

  task automatic bist_stays_down(input string phase, input int edges);
    for (int edge_count = 1; edge_count <= edges; edge_count++) begin
      @(posedge sample_clk);
      #(DRIVE_DELAY);
      if (bist_ready !== 1'b0)
        fail($sformatf("sample reset %s: bist_ready %b at edge %0d after the release with bist_enable low", phase, bist_ready, edge_count));
    end
  endtask

  // each phase of BIST meets a sample reset; the last, in exit, restarts the stream of restart
  task automatic test_bist_resets();
    idle_mode = IDLE_VALID_LOW;
    for (int phase_edges = 0; phase_edges < 3; phase_edges++) begin
      wait_sample_cycles(16);
      bist_reset_in_entry(phase_edges, phase_edges, 16 + 4 * phase_edges);
      if (phase_edges == 0) begin
        bist_reset_in_test("in test, SRAM access due in the cycle of the reset", 3, 32, 1, 0, DRIVE_DELAY);
        bist_reset_in_test("in test, SRAM access at the edge before the reset", 8, 36, 0, 1, DRIVE_DELAY);
        bist_reset_in_test("in test, no access for five edges", 5, 40, 0, 5, 3.5);
      end
      if (phase_edges == 2) begin
        load_case("restart");
        ahb_write(ADDR_IRQ_STATUS, IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
      end
      wait_sample_cycles(4);
      bist_reset_in_exit(phase_edges);
      if (phase_edges < 2)
        bist_stays_down($sformatf("in exit, %0d edges after bist_enable was sampled low", phase_edges), 16);
    end

    // samples from the third edge after the release
    idle_mode = IDLE_ZERO;
    drive_junk(1);
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    drive_junk(2);
    stream_and_check(0, 0, 1);
    print_latency();
    bist_in_test_mode();
  endtask

  // With test_mode high the reset synchronizers are bypassed and the sequencer takes sample_rst_n
  // directly, so bist_enable is sampled at the first edge after the release and not the fifth.
  localparam int TEST_MODE_READY_EDGE = 4;

  task automatic bist_in_test_mode();
    string phase;
    phase = "with test_mode high";
    wait_sample_cycles(16);
    test_mode = 1'b1;
    sample_reset_in_bist(phase, 1'b1);
    bist_ready_after_release(phase, TEST_MODE_READY_EDGE);

    // a second reset with the SRAMs in test: the sequencer leaves test with the reset, so
    // bist_ready comes back on the same edge as from functional mode, and not at the first edge
    phase = "with test_mode high, in test";
    wait_sample_cycles(4);
    sample_reset_in_bist(phase, 1'b1);
    bist_ready_after_release(phase, TEST_MODE_READY_EDGE);

    // exit, then test_mode falls while reset_both holds both resets
    bist_enable = 1'b0;
    wait_sample_cycles(4);
    if (bist_ready !== 1'b0)
      fail("bist_ready still high four cycles after bist_enable fell with test_mode high");
    reset_both();
  endtask

  // restart once for every lane, with that lane alone serving all four channels
  task automatic test_lanes();
    reset_both();
    for (int lane = 0; lane < lanes; lane++) begin
      if (lane > 0)
        reset_both();
      load_case("restart");
      case_config[CFG_LANE_MASK] = 32'd1 << lane;
      program_config();
      ahb_write(ADDR_IRQ_ENABLE, IRQ_REPORT | IRQ_OVERFLOW | IRQ_ORDER | IRQ_LOST);
      stream_and_check();
      $display("lane %0d alone: %0d valid, %0d blanked, %0d reports", lane, valid_outputs, blank_outputs, report_match);
    end
    print_latency();
  endtask

  // runs, each in a process of its own
  string test = "";
  int selected = -1;

  initial begin : dispatcher
    string runs [13];
    runs = '{"workload", "offsets", "rate", "overflow", "pairs", "gaps", "sample_reset", "fabric_reset", "first_access", "bist", "lanes", "crowd",
             "pair_update"};
    drive_defaults();
    void'($value$plusargs("test=%s", test));
    $display("run %s, sample clock %0.4f ns", test, sample_period);
    foreach (runs[index])
      if (runs[index] == test)
        selected = index;
    if (selected < 0) begin
      fail($sformatf("unknown run '%s'", test));
      finish_run();
    end
  end

  task automatic end_of_run();
    wait_sample_cycles(8);
    finish_run();
  endtask

  initial begin : run_workload
    wait (selected == 0);
    test_workload();
    end_of_run();
  end

  initial begin : run_offsets
    wait (selected == 1);
    run_case("offsets");
    end_of_run();
  end

  initial begin : run_rate
    wait (selected == 2);
    run_case("eco1/rate");
    end_of_run();
  end

  initial begin : run_overflow
    wait (selected == 3);
    test_overflow();
    end_of_run();
  end

  initial begin : run_pairs
    wait (selected == 4);
    test_pairs();
    end_of_run();
  end

  initial begin : run_gaps
    wait (selected == 5);
    test_gaps();
    end_of_run();
  end

  initial begin : run_sample_reset
    wait (selected == 6);
    test_sample_reset();
    end_of_run();
  end

  initial begin : run_fabric_reset
    wait (selected == 7);
    test_fabric_reset();
    end_of_run();
  end

  initial begin : run_first_access
    wait (selected == 8);
    test_first_access();
    end_of_run();
  end

  initial begin : run_bist
    wait (selected == 9);
    test_bist();
    end_of_run();
  end

  initial begin : run_lanes
    wait (selected == 10);
    test_lanes();
    end_of_run();
  end

  initial begin : run_crowd
    wait (selected == 11);
    test_crowd();
    end_of_run();
  end

  initial begin : run_pair_update
    wait (selected == 12);
    test_pairs();
    test_pair_update();
    end_of_run();
  end

endmodule
