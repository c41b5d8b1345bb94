module pcu_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        path_clear,

  input  logic        sample_in_valid,
  input  logic [1:0]  sample_in_channel,
  input  logic [11:0] sample_in_i,
  input  logic [11:0] sample_in_q,

  output logic        slot_valid,
  output logic [1:0]  slot_channel,
  output logic [15:0] slot_index,
  output logic        slot_sample,
  output logic [11:0] slot_i,
  output logic [11:0] slot_q,
  output logic        order_error
);

  logic        port_valid;
  logic [1:0]  port_channel;
  logic [11:0] port_i;
  logic [11:0] port_q;
  logic        port_cleared;

  logic        acquired;
  logic [1:0]  channel;
  logic [1:0]  round_position;
  logic [15:0] index;

  logic        tag_match;

  // port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_channel <= 2'd0;
      port_i <= 12'd0;
      port_q <= 12'd0;
      port_cleared <= 1'b1;
    end else begin
      port_valid <= sample_in_valid;
      port_channel <= sample_in_channel;
      port_i <= sample_in_i;
      port_q <= sample_in_q;
      port_cleared <= path_clear;
    end
  end

  // slot of the captured sample
  assign slot_valid = !port_cleared && (acquired || port_valid);
  assign slot_channel = acquired ? channel : port_channel;
  assign slot_index = index;
  assign tag_match = port_channel == slot_channel;
  assign slot_sample = slot_valid && port_valid && tag_match;
  assign order_error = slot_valid && port_valid && !tag_match;

  // -2048 is the gap code of the delay line
  always_comb begin
    slot_i = 12'd0;
    slot_q = 12'd0;
    if (slot_sample) begin
      slot_i = (port_i == 12'h800) ? 12'h801 : port_i;
      slot_q = port_q;
    end
  end

  // channel phase and sample index
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acquired <= 1'b0;
      channel <= 2'd0;
      round_position <= 2'd0;
      index <= 16'd0;
    end else if (path_clear) begin
      acquired <= 1'b0;
      channel <= 2'd0;
      round_position <= 2'd0;
      index <= 16'd0;
    end else if (slot_valid) begin
      acquired <= 1'b1;
      channel <= slot_channel + 2'd1;
      round_position <= round_position + 2'd1;
      if (round_position == 2'd3) begin
        index <= index + 16'd1;
      end
    end
  end

endmodule
