module pcu_sum #(
  parameter int LANES = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic signed [LANES-1:0][15:0] replica_re,
  input  logic signed [LANES-1:0][15:0] replica_im,
  input  logic [LANES-1:0]              replica_active,

  output logic signed [17:0]            sum_i,
  output logic signed [17:0]            sum_q,
  // ECO 1: a lane's replica covers the sample, aligned with the sum
  output logic                          sum_active
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int GROUPS = (PAIRS + 3) / 4;

  // lanes padded to whole pairs, pairs to whole groups of four
  logic signed [15:0] lane_re [PAIRS * 2];
  logic signed [15:0] lane_im [PAIRS * 2];

  always_comb begin
    for (int l = 0; l < PAIRS * 2; l++) begin
      lane_re[l] = (l < LANES) ? replica_re[l] : '0;
      lane_im[l] = (l < LANES) ? replica_im[l] : '0;
    end
  end

  // first stage, one adder level, since the lanes are spread over the array
  logic signed [16:0] pair_re [PAIRS];
  logic signed [16:0] pair_im [PAIRS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < PAIRS; k++) begin
        pair_re[k] <= '0;
        pair_im[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PAIRS; k++) begin
        pair_re[k] <= 17'(lane_re[2 * k]) + 17'(lane_re[2 * k + 1]);
        pair_im[k] <= 17'(lane_im[2 * k]) + 17'(lane_im[2 * k + 1]);
      end
    end
  end

  // second stage, two adder levels
  logic signed [16:0] pair_padded_re [GROUPS * 4];
  logic signed [16:0] pair_padded_im [GROUPS * 4];
  logic signed [18:0] group_re [GROUPS];
  logic signed [18:0] group_im [GROUPS];

  always_comb begin
    for (int k = 0; k < GROUPS * 4; k++) begin
      pair_padded_re[k] = (k < PAIRS) ? pair_re[k] : '0;
      pair_padded_im[k] = (k < PAIRS) ? pair_im[k] : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_re[g] <= '0;
        group_im[g] <= '0;
      end
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_re[g] <= (19'(pair_padded_re[4 * g]) + 19'(pair_padded_re[4 * g + 1]))
                       + (19'(pair_padded_re[4 * g + 2]) + 19'(pair_padded_re[4 * g + 3]));
        group_im[g] <= (19'(pair_padded_im[4 * g]) + 19'(pair_padded_im[4 * g + 1]))
                       + (19'(pair_padded_im[4 * g + 2]) + 19'(pair_padded_im[4 * g + 3]));
      end
    end
  end

  // third stage, the groups and saturation
  logic signed [20:0] total_re;
  logic signed [20:0] total_im;

  always_comb begin
    total_re = '0;
    total_im = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_re = total_re + 21'(group_re[g]);
      total_im = total_im + 21'(group_im[g]);
    end
  end

  function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'sd131071;
    end else if (value < -21'sd131072) begin
      return -18'sd131072;
    end else begin
      return value[17:0];
    end
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= sat18(total_re);
      sum_q <= sat18(total_im);
    end
  end

  // ECO 1: whether a lane's replica covers the sample, in the sum's three stages, lanes padded as
  // above
  logic [PAIRS*2-1:0]  lane_active;
  logic [PAIRS-1:0]    pair_active;
  logic [GROUPS*4-1:0] pair_padded_active;
  logic [GROUPS-1:0]   group_active;

  assign lane_active = (PAIRS * 2)'(replica_active);
  assign pair_padded_active = (GROUPS * 4)'(pair_active);

  // No reset: the output stage reads sum_active only with a sample in its slot, which its reset holds
  // off until the stream reaches it, long after the lanes' reset has come through these stages.
  always_ff @(posedge clk) begin
    for (int k = 0; k < PAIRS; k++) begin
      pair_active[k] <= lane_active[2 * k] || lane_active[2 * k + 1];
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_active[g] <= |pair_padded_active[4 * g +: 4];
    end
    sum_active <= |group_active;
  end

endmodule
