module pcu_cordic (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               path_clear,

  input  logic               sum_reset,
  input  logic               add_valid,
  input  logic signed [23:0] add_re,
  input  logic signed [23:0] add_im,
  input  logic               vector_start,
  input  logic               scale_start,

  output logic               done,
  output logic        [23:0] angle,
  output logic        [11:0] amplitude,
  output logic        [22:0] magnitude
);

  import pcu_tables_pkg::ATAN_TABLE;
  import pcu_tables_pkg::AMP_NORM;

  localparam logic [16:0] SCALE_FACTOR = 17'(AMP_NORM);

  // arctangents, zero above the last step
  logic [23:0] arctangent [32];

  for (genvar i = 0; i < 32; i++) begin : g_arctangent
    if (i < 24) begin : g_step
      assign arctangent[i] = ATAN_TABLE[i];
    end else begin : g_unused
      assign arctangent[i] = '0;
    end
  end

  typedef enum logic [1:0] {
    HOLD,
    VECTOR,
    SCALE
  } mode_t;

  // Commands act one cycle after they are given, so that every operand
  // select below comes from a register.
  logic               clear_pending;
  logic               rotate_pending;
  logic               scale_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending  <= 1'b0;
      rotate_pending <= 1'b0;
      scale_pending  <= 1'b0;
    end else if (path_clear) begin
      clear_pending  <= 1'b0;
      rotate_pending <= 1'b0;
      scale_pending  <= 1'b0;
    end else begin
      clear_pending  <= sum_reset;
      rotate_pending <= vector_start;
      scale_pending  <= scale_start;
    end
  end

  mode_t              mode;
  logic signed [35:0] x;
  logic signed [35:0] y;
  logic        [23:0] z;
  logic        [4:0]  step;
  logic        [4:0]  bit_index;

  logic               x_negative;
  logic               y_negative;
  logic               scale_bit;

  assign x_negative = x[35];
  assign y_negative = y[35];
  assign scale_bit  = SCALE_FACTOR[bit_index[4] ? 5'd16 : {1'b0, bit_index[3:0]}];

  // The accumulation of both passes, the pre-rotation, the iterations and
  // the amplitude product share one adder for x and one for y. The
  // iterations shift the registers straight away, and every other operand
  // joins after the shifter. The step count is zero outside the
  // iterations.
  logic               x_clear;
  logic               y_clear;
  logic signed [35:0] y_flipped;
  logic signed [35:0] x_flipped;
  logic signed [35:0] x_rotated;
  logic signed [35:0] y_rotated;
  logic signed [35:0] x_base;
  logic signed [35:0] x_operand;
  logic               x_carry;
  logic signed [35:0] y_base;
  logic signed [35:0] y_operand;
  logic               y_carry;
  logic signed [35:0] x_sum;
  logic signed [35:0] y_sum;

  assign x_clear = clear_pending || rotate_pending;
  assign y_clear = x_clear || scale_pending;

  // x - (y >> i) is x + ((~y) >> i) + 1
  assign y_flipped = y ^ {36{y_negative}};
  assign x_flipped = x ^ {36{!y_negative}};
  assign x_rotated = y_flipped >>> step;
  assign y_rotated = x_flipped >>> step;

  always_comb begin
    x_base    = x_clear ? 36'sd0 : x;
    y_base    = y_clear ? 36'sd0 : y;
    x_operand = '0;
    x_carry   = 1'b0;
    y_operand = '0;
    y_carry   = 1'b0;
    if (mode == VECTOR) begin
      x_operand = x_rotated;
      x_carry   = y_negative;
      y_operand = y_rotated;
      y_carry   = !y_negative;
    end else if (rotate_pending) begin
      x_operand = x ^ {36{x_negative}};
      x_carry   = x_negative;
      y_operand = y ^ {36{x_negative}};
      y_carry   = x_negative;
    end else if (mode == SCALE) begin
      y_operand = scale_bit ? x : 36'sd0;
    end else if (add_valid && !clear_pending && !scale_pending) begin
      x_operand = 36'(add_re);
      y_operand = 36'(add_im);
    end
    x_sum = x_base + x_operand + 36'(x_carry);
    y_sum = y_base + y_operand + 36'(y_carry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
    end else if (path_clear) begin
      x <= '0;
      y <= '0;
    end else begin
      x <= x_sum;
      y <= (mode == SCALE) ? (y_sum >>> 1) : y_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode      <= HOLD;
      step      <= '0;
      bit_index <= '0;
      done      <= 1'b0;
      z         <= '0;
    end else if (path_clear) begin
      mode      <= HOLD;
      step      <= '0;
      bit_index <= '0;
      done      <= 1'b0;
      z         <= '0;
    end else begin
      done <= 1'b0;
      if (rotate_pending) begin
        z    <= {x_negative, 23'd0};
        step <= '0;
        mode <= VECTOR;
      end else if (scale_pending) begin
        bit_index <= '0;
        mode      <= SCALE;
      end else if (mode == VECTOR) begin
        z <= y_negative ? z - arctangent[step] : z + arctangent[step];
        if (step == 5'd23) begin
          step <= '0;
          mode <= HOLD;
          done <= 1'b1;
        end else begin
          step <= step + 5'd1;
        end
      end else if (mode == SCALE) begin
        bit_index <= bit_index + 5'd1;
        if (bit_index == 5'd16) begin
          mode <= HOLD;
          done <= 1'b1;
        end
      end
    end
  end

  // amplitude
  // y holds floor(x * SCALE_FACTOR / 2^17) after the last step. From
  // x >= 2^28 on the amplitude is above 4095 in any case.
  logic saturated;

  assign saturated = (x[35:28] != 8'd0) || y[27];
  assign amplitude = saturated ? 12'd4095 : y[26:15];
  assign angle     = z;

  // |R| stays below 2^31, so x is below 2^32 after the gain
  assign magnitude = x[31:9];

endmodule
