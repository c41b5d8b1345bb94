module pcu_event_counter #(
  parameter int WIDTH = 16
) (
  input  logic             sample_clk,
  input  logic             sample_rst_n,
  input  logic             fabric_down,
  input  logic             event_pulse,

  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             sample_down,
  output logic [WIDTH-1:0] count,
  output logic             changed
);

  logic [WIDTH-1:0] count_binary;
  logic [WIDTH-1:0] count_gray;
  logic [WIDTH-1:0] count_next;
  logic [WIDTH-1:0] arrived_gray;
  logic [WIDTH-1:0] seen_gray;
  logic [WIDTH-1:0] seen_binary;
  logic             differs;

  // sample side
  assign count_next = count_binary + WIDTH'(1);

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      count_binary <= '0;
      count_gray   <= '0;
    end else if (fabric_down) begin
      count_binary <= '0;
      count_gray   <= '0;
    end else if (event_pulse) begin
      count_binary <= count_next;
      count_gray   <= count_next ^ (count_next >> 1);
    end
  end

  // fabric side
  pcu_sync #(
    .WIDTH (WIDTH)
  ) u_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (count_gray),
    .q     (arrived_gray)
  );

  // a sample reset clears the Gray word in one step, so the synchronizer can
  // show a false value up to one cycle before sample_down, and the change
  // flag is registered to let sample_down mask it
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      seen_gray <= '0;
      differs   <= 1'b0;
    end else if (sample_down) begin
      seen_gray <= '0;
      differs   <= 1'b0;
    end else begin
      seen_gray <= arrived_gray;
      differs   <= arrived_gray != seen_gray;
    end
  end

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      seen_binary[i] = ^(seen_gray >> i);
    end
  end

  assign count   = sample_down ? '0 : seen_binary;
  assign changed = differs & ~sample_down;

endmodule
