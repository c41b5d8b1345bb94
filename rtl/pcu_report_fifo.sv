module pcu_report_fifo #(
  parameter int WIDTH = 62
) (
  input  logic             sample_clk,
  input  logic             sample_rst_n,
  input  logic             fabric_down,
  input  logic             scan_enable,
  input  logic             report_valid,
  input  logic [WIDTH-1:0] report_data,
  output logic             lost_event,

  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             sample_down,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [4:0]       level,
  output logic             not_empty
);

  logic [WIDTH-1:0] entry [16];
  logic [15:0]      entry_clk;
  logic [15:0]      entry_write;

  logic [4:0] write_binary;
  logic [4:0] write_gray;
  logic [4:0] write_next;
  logic [4:0] read_gray_seen;
  logic [4:0] read_binary_seen;
  logic       full;
  logic       write;

  logic [4:0] read_binary;
  logic [4:0] read_gray;
  logic [4:0] read_next;
  logic [4:0] write_gray_seen;
  logic [4:0] write_binary_seen;
  logic [4:0] fill;
  logic       empty;

  // write side
  pcu_sync #(
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_binary_seen[i] = ^(read_gray_seen >> i);
    end
  end

  assign full       = (write_binary ^ read_binary_seen) == 5'b10000;
  assign write      = report_valid & ~full & ~fabric_down;
  assign lost_event = report_valid & full & ~fabric_down;
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (fabric_down) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_next;
      write_gray   <= write_next ^ (write_next >> 1);
    end
  end

  // storage
  for (genvar k = 0; k < 16; k++) begin : g_entry
    logic [WIDTH-1:0] word;

    assign entry_write[k] = write & (write_binary[3:0] == 4'(k));

    pcu_clock_gate u_gate (
      .clk         (sample_clk),
      .enable      (entry_write[k]),
      .test_enable (scan_enable),
      .gated_clk   (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge sample_rst_n) begin
      if (!sample_rst_n) begin
        word <= '0;
      end else begin
        word <= report_data;
      end
    end

    assign entry[k] = word;
  end

  // read side
  pcu_sync #(
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      write_binary_seen[i] = ^(write_gray_seen >> i);
    end
  end

  // a fill above 16 is a pointer caught mid-reset and reads as empty
  assign fill      = write_binary_seen - read_binary;
  assign empty     = sample_down | (fill == 5'd0) | (fill > 5'd16);
  assign not_empty = ~empty;
  assign level     = empty ? 5'd0 : fill;
  assign head      = empty ? '0 : entry[read_binary[3:0]];
  assign read_next = read_binary + 5'd1;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (sample_down) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (pop && !empty) begin
      read_binary <= read_next;
      read_gray   <= read_next ^ (read_next >> 1);
    end
  end

endmodule
