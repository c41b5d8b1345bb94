module pcu_records #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   path_clear,
  input  logic                   scan_enable,

  // estimator write, from the binder
  input  logic                   est_write,
  input  logic [3:0]             est_index,
  input  logic [91:0]            est_record,

  // lane read ports
  input  logic [LANES-1:0][3:0]  lane_read_index,
  output logic [LANES-1:0][70:0] lane_read_data,

  // lane write-back ports
  input  logic [LANES-1:0]       lane_write,
  input  logic [LANES-1:0][3:0]  lane_write_index,
  input  logic [LANES-1:0][23:0] lane_write_phase,
  input  logic [LANES-1:0][10:0] lane_write_position,
  input  logic [LANES-1:0]       lane_write_active,

  output logic [15:0]            record_active,

  // record read for the bus side
  input  logic                   rec_rd_req,
  input  logic [3:0]             rec_rd_index,
  output logic [95:0]            rec_rd_data,
  output logic                   rec_rd_ack
);

  localparam int RECORDS = 16;

  logic [70:0] lane_view [RECORDS];
  logic [91:0] full_view [RECORDS];

  // path_clear writes zero into every entry through the estimator port
  logic [91:0] est_data;

  assign est_data = path_clear ? '0 : est_record;

  genvar r;
  generate
    for (r = 0; r < RECORDS; r++) begin : g_entry
      logic        est_hit;
      logic        lane_hit;
      logic [23:0] lane_phase;
      logic [10:0] lane_position;
      logic        lane_active;
      logic        dynamic_clk;
      logic        static_clk;

      // advanced by the lanes
      logic [23:0] phase;
      logic [10:0] position;
      logic        active;

      // written by the estimator port only
      logic [23:0] freq;
      logic [11:0] amp;
      logic [15:0] start;
      logic [1:0]  channel;
      logic [1:0]  label;

      assign est_hit = (est_write && est_index == 4'(r)) || path_clear;

      // write-back select, a record serves one lane slot at a time
      always_comb begin
        lane_hit = 1'b0;
        lane_phase = '0;
        lane_position = '0;
        lane_active = 1'b0;
        for (int l = 0; l < LANES; l++) begin
          if (lane_write[l] && lane_write_index[l] == 4'(r)) begin
            lane_hit = 1'b1;
            lane_phase = lane_phase | lane_write_phase[l];
            lane_position = lane_position | lane_write_position[l];
            lane_active = lane_active | lane_write_active[l];
          end
        end
      end

      // each entry has two gates, so the fields that only the estimator port writes need no hold
      // multiplexer.
      pcu_clock_gate u_gate_dynamic (
        .clk         (clk),
        .enable      (est_hit || lane_hit),
        .test_enable (scan_enable),
        .gated_clk   (dynamic_clk)
      );

      pcu_clock_gate u_gate_static (
        .clk         (clk),
        .enable      (est_hit),
        .test_enable (scan_enable),
        .gated_clk   (static_clk)
      );

      // the estimator write wins over a lane write-back
      always_ff @(posedge dynamic_clk or negedge rst_n) begin
        if (!rst_n) begin
          phase <= '0;
          position <= '0;
          active <= 1'b0;
        end else if (est_hit) begin
          phase <= est_data[23:0];
          position <= est_data[70:60];
          active <= est_data[91];
        end else begin
          phase <= lane_phase;
          position <= lane_position;
          active <= lane_active;
        end
      end

      always_ff @(posedge static_clk or negedge rst_n) begin
        if (!rst_n) begin
          freq <= '0;
          amp <= '0;
          start <= '0;
          channel <= '0;
          label <= '0;
        end else begin
          freq <= est_data[47:24];
          amp <= est_data[59:48];
          start <= est_data[86:71];
          channel <= est_data[88:87];
          label <= est_data[90:89];
        end
      end

      assign lane_view[r] = {position, amp, freq, phase};
      assign full_view[r] = {active, label, channel, start, position, amp, freq, phase};
      assign record_active[r] = active;
    end
  endgenerate

  // lane read ports
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_read_data[l] = lane_view[lane_read_index[l]];
    end
  end

  // record read, captured before any write of the same cycle
  logic        capture_clk;
  logic [91:0] capture;

  pcu_clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (rec_rd_req),
    .test_enable (scan_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= full_view[rec_rd_index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_rd_ack <= 1'b0;
    end else begin
      rec_rd_ack <= rec_rd_req;
    end
  end

  assign rec_rd_data = {4'b0000, capture};

endmodule
