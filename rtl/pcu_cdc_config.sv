module pcu_cdc_config #(
  parameter int LANES = 8
) (
  input  logic             fabric_clk,
  input  logic             fabric_rst_n,
  input  logic             sample_down,
  input  logic             scan_enable,
  input  logic             update_request,
  input  logic [1:0]       control,
  input  logic [15:0]      threshold,
  input  logic [7:0]       alpha,
  input  logic [LANES-1:0] lane_mask,
  input  logic [4:0]       record_limit,
  output logic             update_busy,

  input  logic             sample_clk,
  input  logic             sample_rst_n,
  input  logic             fabric_down,
  output logic             cfg_detect,
  output logic             cfg_cancel,
  output logic [15:0]      cfg_threshold,
  output logic [7:0]       cfg_alpha,
  output logic [LANES-1:0] cfg_lane_mask,
  output logic [4:0]       cfg_record_limit
);

  localparam int WIDTH = 2 + 16 + 8 + LANES + 5;

  localparam logic [WIDTH-1:0] RESET_CONFIG = {
    2'b00,
    16'hFFFF,
    8'h40,
    {LANES{1'b1}},
    5'd16
  };

  logic [WIDTH-1:0] transfer;
  logic             transfer_clk;
  logic             request;
  logic             acknowledge_seen;
  logic             acknowledged;
  logic             resend;
  logic             start;

  logic [WIDTH-1:0] loaded;
  logic             request_seen;
  logic             acknowledge;
  logic             load;

  // fabric side
  pcu_sync u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign acknowledged = acknowledge_seen & ~sample_down;
  assign update_busy  = request | acknowledged | resend;
  assign start        = (update_request | resend) & ~request & ~acknowledged & ~sample_down;

  // the whole configuration is sent again once both domains are up after
  // either reset, so the flag resets to 1
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      resend  <= 1'b1;
      request <= 1'b0;
    end else if (sample_down) begin
      resend  <= 1'b1;
      request <= 1'b0;
    end else if (start) begin
      resend  <= 1'b0;
      request <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
    end
  end

  pcu_clock_gate u_transfer_gate (
    .clk         (fabric_clk),
    .enable      (start),
    .test_enable (scan_enable),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      transfer <= '0;
    end else begin
      transfer <= {control, threshold, alpha, lane_mask, record_limit};
    end
  end

  // sample side
  pcu_sync u_request_sync (
    .clk   (sample_clk),
    .rst_n (sample_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign load = request_seen & ~acknowledge & ~fabric_down;

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & ~fabric_down;
    end
  end

  // not gated, so that a simulation starting from zeros loads the reset values
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      loaded <= RESET_CONFIG;
    end else if (load) begin
      loaded <= transfer;
    end
  end

  assign cfg_cancel       = loaded[WIDTH-1];
  assign cfg_detect       = loaded[WIDTH-2];
  assign cfg_threshold    = loaded[WIDTH-3 -: 16];
  assign cfg_alpha        = loaded[WIDTH-19 -: 8];
  assign cfg_lane_mask    = loaded[LANES+4 : 5];
  assign cfg_record_limit = loaded[4:0];

endmodule
