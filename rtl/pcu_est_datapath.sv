module pcu_est_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               path_clear,

  input  logic               second_pass,
  input  logic               sample_valid,
  input  logic               sample_accumulate,
  input  logic        [23:0] sample,
  input  logic               angle_load,
  input  logic        [9:0]  angle_index,
  input  logic        [7:0]  template_index,

  output logic               busy,
  output logic               term_valid,
  output logic signed [23:0] term_re,
  output logic signed [23:0] term_im
);

  import pcu_tables_pkg::TEMPLATE;

  // gap decode
  logic               gap;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;

  assign gap      = sample[23:12] == 12'h800;
  assign sample_i = gap ? 12'sd0 : sample[23:12];
  assign sample_q = gap ? 12'sd0 : sample[11:0];

  // sine and cosine one sample ahead, as magnitude and sign
  logic [10:0] cosine_magnitude_next;
  logic [10:0] sine_magnitude_next;
  logic        cosine_negative_next;
  logic        sine_negative_next;
  logic [10:0] cosine_magnitude;
  logic [10:0] sine_magnitude;
  logic        cosine_negative;
  logic        sine_negative;

  pcu_est_sincos u_sincos (
    .angle            (angle_index),
    .cosine_magnitude (cosine_magnitude_next),
    .sine_magnitude   (sine_magnitude_next),
    .cosine_negative  (cosine_negative_next),
    .sine_negative    (sine_negative_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_magnitude <= '0;
      sine_magnitude   <= '0;
      cosine_negative  <= 1'b0;
      sine_negative    <= 1'b0;
    end else if (angle_load) begin
      cosine_magnitude <= cosine_magnitude_next;
      sine_magnitude   <= sine_magnitude_next;
      cosine_negative  <= cosine_negative_next;
      sine_negative    <= sine_negative_next;
    end
  end

  logic signed [11:0] cosine_positive;
  logic signed [11:0] sine_positive;
  logic signed [11:0] cosine;
  logic signed [11:0] sine;

  assign cosine_positive = {1'b0, cosine_magnitude};
  assign sine_positive   = {1'b0, sine_magnitude};
  assign cosine          = cosine_negative ? -cosine_positive : cosine_positive;
  assign sine            = sine_negative ? -sine_positive : sine_positive;

  // operand stage
  // In the first pass the second operands hold the previous sample, which
  // is the one still in i1 and q1.
  logic signed [11:0] i1;
  logic signed [11:0] q1;
  logic signed [11:0] c1;
  logic signed [11:0] s1;
  logic        [7:0]  g1;
  logic               a1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i1 <= '0;
      q1 <= '0;
      c1 <= '0;
      s1 <= '0;
      g1 <= '0;
    end else if (sample_valid) begin
      i1 <= sample_i;
      q1 <= sample_q;
      c1 <= second_pass ? cosine : i1;
      s1 <= second_pass ? sine : q1;
      g1 <= TEMPLATE[template_index];
    end
  end

  // complex product
  // I is never -2048 in the delay line, so both sums fit 24 bits.
  logic signed [23:0] re2;
  logic signed [23:0] im2;
  logic        [7:0]  g2;
  logic               a2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      re2 <= '0;
      im2 <= '0;
      g2  <= '0;
    end else begin
      re2 <= 24'(i1 * c1) + 24'(q1 * s1);
      im2 <= 24'(q1 * c1) - 24'(i1 * s1);
      g2  <= g1;
    end
  end

  // template weight
  logic signed [12:0] u_re;
  logic signed [12:0] u_im;
  logic signed [8:0]  weight;

  assign u_re   = re2[23:11];
  assign u_im   = im2[23:11];
  assign weight = {1'b0, g2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_re <= '0;
      term_im <= '0;
    end else begin
      term_re <= second_pass ? 24'(weight * u_re) : re2;
      term_im <= second_pass ? 24'(weight * u_im) : im2;
    end
  end

  // accumulate flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1         <= 1'b0;
      a2         <= 1'b0;
      term_valid <= 1'b0;
    end else if (path_clear) begin
      a1         <= 1'b0;
      a2         <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      a1         <= sample_valid && sample_accumulate;
      a2         <= a1;
      term_valid <= a2;
    end
  end

  assign busy = a1 || a2 || term_valid;

endmodule
