`timescale 1ns/1ps

module pcu_xcheck_tb;

  localparam int LATENCY = 4128;
  localparam real SAMPLE_PERIOD = 6.1094;
  localparam real FABRIC_PERIOD = 16.666;
  localparam real DRIVE_DELAY = 1.0;
  localparam int RESET_CYCLES = 8;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_LAST = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h5043_5501;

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
  initial begin
    sample_clk = 1'b0;
    forever #(SAMPLE_PERIOD / 2.0) sample_clk = ~sample_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #2.345;
    forever #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // run settings
  int settle_edges = 4;
  int samples = 512;
  int after_stream = 200;
  string undriven = "";

  initial begin
    void'($value$plusargs("settle_edges=%d", settle_edges));
    void'($value$plusargs("samples=%d", samples));
    void'($value$plusargs("after_stream=%d", after_stream));
    void'($value$plusargs("undriven=%s", undriven));
  end

  // The failure check holds one input at X with force, so that the drivers below
  // need not know about it.
  initial begin
    #0;
    case (undriven)
      "": ;
      "sample_in_valid": force sample_in_valid = 1'bx;
      "sample_in_i": force sample_in_i = 'x;
      "ahb_haddr": force ahb_haddr = 'x;
      "ahb_hsel": force ahb_hsel = 1'bx;
      "ahb_htrans": force ahb_htrans = 2'bxx;
      "bist_enable": force bist_enable = 1'bx;
      "scan_enable": force scan_enable = 1'bx;
      "test_mode": force test_mode = 1'bx;
      default: $fatal(1, "xcheck: FAIL (+undriven=%s names no input this bench can leave undriven)", undriven);
    endcase
    if (undriven != "")
      $display("input %s left undriven (X)", undriven);
  end

  // edges counted from the release of each reset, the first one after it is edge 1
  int sample_edges = 0;
  int fabric_edges = 0;
  bit sample_released = 0;
  bit fabric_released = 0;
  bit checking = 0;

  // first unknown per output
  localparam int OUTPUTS = 12;

  string output_name [OUTPUTS] = '{
    "sample_out_valid", "sample_out_blank", "ahb_hreadyout", "ahb_hresp", "ahb_irq", "bist_ready",
    "sample_out_channel", "sample_out_i", "sample_out_q", "scan_out",
    "ahb_hrdata", "bist_dout"
  };
  int first_edge [OUTPUTS] = '{default: -1};
  string first_clock [OUTPUTS];
  string first_value [OUTPUTS];
  int unknown_count [OUTPUTS] = '{default: 0};
  int sample_checks = 0;
  int fabric_checks = 0;
  int valid_outputs = 0;
  int hrdata_checks = 0;
  int bist_dout_checks = 0;

  // unknown data outside its qualifier is allowed and only counted
  int info_hrdata_unknown = 0;
  int info_bist_dout_unknown = 0;

  function automatic void note_unknown(input int index, input bit unknown, input string clock, input int edge_count, input string value);
    if (!unknown)
      return;
    unknown_count[index]++;
    if (first_edge[index] < 0) begin
      first_edge[index] = edge_count;
      first_clock[index] = clock;
      first_value[index] = value;
      $display("%0.3f ns: %s is %s at %s edge %0d after release", $realtime, output_name[index], value, clock, edge_count);
    end
  endfunction

  // read data phase of this bench's own master, for the hrdata qualifier
  bit read_data_phase = 0;

  // The checks run in the active region of the clock edge, before any register of the
  // design updates, so they see what a receiving register captures at that edge.
  task automatic check_outputs(input string clock, input int edge_count);
    note_unknown(0, $isunknown(sample_out_valid), clock, edge_count, $sformatf("%b", sample_out_valid));
    note_unknown(1, $isunknown(sample_out_blank), clock, edge_count, $sformatf("%b", sample_out_blank));
    note_unknown(2, $isunknown(ahb_hreadyout), clock, edge_count, $sformatf("%b", ahb_hreadyout));
    note_unknown(3, $isunknown(ahb_hresp), clock, edge_count, $sformatf("%b", ahb_hresp));
    note_unknown(4, $isunknown(ahb_irq), clock, edge_count, $sformatf("%b", ahb_irq));
    note_unknown(5, $isunknown(bist_ready), clock, edge_count, $sformatf("%b", bist_ready));

    // sample_out data is zero while sample_out_valid is low, so it is never unknown
    note_unknown(6, $isunknown(sample_out_channel), clock, edge_count, $sformatf("%b", sample_out_channel));
    note_unknown(7, $isunknown(sample_out_i), clock, edge_count, $sformatf("%h", sample_out_i));
    note_unknown(8, $isunknown(sample_out_q), clock, edge_count, $sformatf("%h", sample_out_q));
    note_unknown(9, $isunknown(scan_out), clock, edge_count, $sformatf("%h", scan_out));
  endtask

  always @(posedge sample_clk) begin
    if (sample_released)
      sample_edges++;
    if (sample_edges >= settle_edges && fabric_edges >= settle_edges)
      checking = 1;
    if (checking) begin
      check_outputs("sample_clk", sample_edges);
      sample_checks++;
      if (sample_out_valid === 1'b1)
        valid_outputs++;
      if (bist_ready === 1'b1) begin
        note_unknown(11, $isunknown(bist_dout), "sample_clk", sample_edges, $sformatf("%h", bist_dout));
        bist_dout_checks++;
      end else if ($isunknown(bist_dout)) begin
        info_bist_dout_unknown++;
      end
    end
  end

  always @(posedge fabric_clk) begin
    if (fabric_released)
      fabric_edges++;
    if (sample_edges >= settle_edges && fabric_edges >= settle_edges)
      checking = 1;
    if (checking) begin
      check_outputs("fabric_clk", fabric_edges);
      fabric_checks++;

      // a read completes at the edge where hreadyout is high in its data phase
      if (read_data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        note_unknown(10, $isunknown(ahb_hrdata), "fabric_clk", fabric_edges, $sformatf("%h", ahb_hrdata));
        hrdata_checks++;
      end else if ($isunknown(ahb_hrdata)) begin
        info_hrdata_unknown++;
      end
    end
  end

  // resets and idle inputs
  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  initial begin : resets
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    sample_in_valid = 1'b0;
    sample_in_channel = 2'd0;
    sample_in_i = 12'd0;
    sample_in_q = 12'd0;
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

    repeat (RESET_CYCLES) @(posedge fabric_clk);
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_rst_n = 1'b1;
    sample_released = 1;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    fabric_rst_n = 1'b1;
    fabric_released = 1;
  end

  // ahb-lite master, one transfer at a time
  logic [31:0] read_value;
  bit read_error;

  task automatic ahb_read(input logic [11:0] addr);
    int waits;
    @(posedge fabric_clk);
    #(DRIVE_DELAY);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do @(posedge fabric_clk); while (ahb_hreadyout !== 1'b1);
    #(DRIVE_DELAY);
    read_data_phase = 1;
    ahb_idle();
    waits = 0;
    @(posedge fabric_clk);
    while (ahb_hreadyout !== 1'b1 && waits < 2000) begin
      waits++;
      @(posedge fabric_clk);
    end
    read_value = ahb_hrdata;
    read_error = ahb_hresp === 1'b1;
    if (waits >= 2000)
      $display("read of 0x%03h still waiting after %0d cycles", addr, waits);
    #(DRIVE_DELAY);
    read_data_phase = 0;
  endtask

  // sample stream, from the third edge after release at the earliest
  int samples_driven = 0;
  int first_sample_edge = -1;

  initial begin : stream
    logic [1:0] channel;
    wait (checking && sample_edges >= 3);
    channel = 2'd0;
    for (int index = 0; index < samples; index++) begin
      @(posedge sample_clk);
      #(DRIVE_DELAY);
      sample_in_valid = 1'b1;
      sample_in_channel = channel;
      sample_in_i = 12'($urandom);
      sample_in_q = 12'($urandom);
      channel = channel + 2'd1;
      if (index == 0)
        first_sample_edge = sample_edges + 1;
      samples_driven++;
    end
    @(posedge sample_clk);
    #(DRIVE_DELAY);
    sample_in_valid = 1'b0;
    sample_in_channel = 2'd0;
    sample_in_i = 12'd0;
    sample_in_q = 12'd0;
  end

  // register reads
  int reads = 0;
  int read_errors = 0;
  bit id_seen = 0;
  bit sample_up = 0;

  initial begin : bus
    wait (checking && fabric_released);
    ahb_read(ADDR_ID);
    reads++;
    id_seen = !read_error && read_value === ID_VALUE;
    if (!id_seen)
      $display("ID read %h (error %b), expected %h", read_value, read_error, ID_VALUE);

    // SAMPLE_DOWN and UPDATE_BUSY fall once both domains are up
    for (int poll = 0; poll < 200 && !sample_up; poll++) begin
      ahb_read(ADDR_STATUS);
      reads++;
      sample_up = !read_error && read_value[1:0] === 2'b00;
    end
    if (!sample_up)
      $display("STATUS still %h after polling", read_value);

    for (logic [11:0] addr = ADDR_ID; addr <= ADDR_LAST; addr += 12'd4) begin
      ahb_read(addr);
      reads++;
      if (read_error)
        read_errors++;
    end
    forever begin
      repeat (16) @(posedge fabric_clk);
      ahb_read(ADDR_STATUS);
      reads++;
    end
  end

  // end of run and verdict
  initial begin : verdict
    string causes;
    int expected_valid;
    wait (first_sample_edge >= 0);
    wait (sample_edges >= first_sample_edge + LATENCY + samples + after_stream);

    $display("checked from edge %0d after each reset's release: %0d sample_clk edges, %0d fabric_clk edges",
             settle_edges, sample_checks, fabric_checks);
    $display("%0d samples streamed, %0d valid outputs, %0d register reads (%0d ERROR), %0d qualified hrdata checks, %0d qualified bist_dout checks",
             samples_driven, valid_outputs, reads, read_errors, hrdata_checks, bist_dout_checks);
    if (info_hrdata_unknown > 0)
      $display("note: ahb_hrdata unknown at %0d fabric_clk edges outside a read data phase", info_hrdata_unknown);
    if (info_bist_dout_unknown > 0)
      $display("note: bist_dout unknown at %0d sample_clk edges while bist_ready is low", info_bist_dout_unknown);

    causes = "";
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown_count[index] > 0)
        causes = {causes, causes == "" ? "" : ", ",
                  $sformatf("%s %s at %s edge %0d (%0d edges)", output_name[index], first_value[index],
                            first_clock[index], first_edge[index], unknown_count[index])};

    // the checks above must have seen the stream and the bus at work
    expected_valid = samples;
    if (valid_outputs != expected_valid)
      causes = {causes, causes == "" ? "" : ", ", $sformatf("%0d valid outputs, expected %0d", valid_outputs, expected_valid)};
    if (!id_seen)
      causes = {causes, causes == "" ? "" : ", ", "ID read wrong"};
    if (!sample_up)
      causes = {causes, causes == "" ? "" : ", ", "STATUS never showed both domains up"};
    if (read_errors > 0 || hrdata_checks < reads)
      causes = {causes, causes == "" ? "" : ", ", $sformatf("%0d of %0d reads completed OKAY", hrdata_checks, reads)};

    if (causes == "") begin
      $display("xcheck: PASS");
      $finish;
    end
    $display("xcheck: FAIL (%s)", causes);
    $fatal(1, "xcheck failed");
  end

  // a hung run ends here
  initial begin : watchdog
    #(SAMPLE_PERIOD * (LATENCY + 20 * samples + 20000));
    $display("xcheck: FAIL (watchdog, %0d sample_clk edges checked)", sample_checks);
    $fatal(1, "watchdog");
  end

endmodule
