`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 128;
  localparam time HALF_PERIOD = 20ns;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [31:0] ahb_hrdata;
  logic [63:0] bist_dout;
  logic [11:0] sample_out_i;
  logic [11:0] sample_out_q;
  logic [1:0]  sample_out_channel;
  logic        sample_out_valid;
  logic        sample_out_blank;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic        bist_ready;

  // both clocks at the shift rate, resets released, inputs idle
  pcu dut (
    .sample_clk         (clock),
    .sample_rst_n       (1'b1),
    .sample_in_valid    (1'b0),
    .sample_in_channel  (2'b0),
    .sample_in_i        (12'b0),
    .sample_in_q        (12'b0),
    .sample_out_valid   (sample_out_valid),
    .sample_out_channel (sample_out_channel),
    .sample_out_i       (sample_out_i),
    .sample_out_q       (sample_out_q),
    .sample_out_blank   (sample_out_blank),
    .fabric_clk         (clock),
    .fabric_rst_n       (1'b1),
    .ahb_hsel           (1'b0),
    .ahb_haddr          (12'b0),
    .ahb_htrans         (2'b0),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'b0),
    .ahb_hwdata         (32'b0),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_irq            (ahb_irq),
    .bist_enable        (1'b0),
    .bist_select        (4'b0),
    .bist_men           (1'b0),
    .bist_wen           (1'b0),
    .bist_ren           (1'b0),
    .bist_addr          (8'b0),
    .bist_din           (64'b0),
    .bist_mask          (64'b0),
    .bist_dout          (bist_dout),
    .bist_ready         (bist_ready),
    .scan_enable        (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #HALF_PERIOD clock = ~clock;

  int length [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] sent [];

  // chain lengths from the stitching report, one line a chain after the heading
  task automatic read_chains();
    string path;
    string line;
    string domain;
    int file;
    int chain;
    int count;
    int found;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=REPORT given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    foreach (length[k]) begin
      length[k] = 0;
    end
    found = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", chain, domain, count) != 3) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || count <= 0 || length[chain] != 0) begin
        $fatal(1, "scan shift: bad line in %s: %s", path, line);
      end
      length[chain] = count;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "scan shift: %s lists %0d chains, %0d expected", path, found, CHAINS);
    end
  endtask

  initial begin
    int seed;
    int longest;
    int cycles;
    int failed;

    read_chains();
    longest = 0;
    foreach (length[k]) begin
      longest = (length[k] > longest) ? length[k] : longest;
      errors[k] = 0;
    end
    cycles = longest + TAIL;
    sent = new[cycles];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Bit c enters each chain at rising edge c + 1, so it reaches scan_out after rising edge
    // c + length. Outputs are compared and inputs changed at the falling edge.
    sent[0] = CHAINS'($urandom());
    scan_in = sent[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clock);
      foreach (length[k]) begin
        if (cycle >= length[k] && scan_out[k] !== sent[cycle - length[k]][k]) begin
          if (errors[k] < 4) begin
            $display("scan shift: chain %0d after %0d shifts: scan_out %b, expected %b", k, cycle,
                     scan_out[k], sent[cycle - length[k]][k]);
          end
          errors[k]++;
        end
      end
      sent[cycle] = CHAINS'($urandom());
      scan_in = sent[cycle];
    end

    failed = 0;
    foreach (length[k]) begin
      $display("scan shift: chain %2d length %5d, %0d of %0d bits wrong", k, length[k], errors[k],
               cycles - length[k]);
      failed += (errors[k] != 0);
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    end else begin
      $display("scan shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end

endmodule

// The Liberty view gives no function for the clock gate, so its latch is written here.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
