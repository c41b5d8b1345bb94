module pcu_est_context (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  input  logic        freq_write,
  input  logic        result_write,
  input  logic [23:0] freq_in,
  input  logic [11:0] amp_in,
  input  logic [23:0] phase_in,
  input  logic        verdict_write,
  input  logic        unresolved_in,

  output logic [23:0] freq,
  output logic [11:0] amp,
  output logic [23:0] phase,
  output logic        unresolved
);

  logic freq_clk;
  logic result_clk;

  pcu_clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (freq_write),
    .test_enable (scan_enable),
    .gated_clk   (freq_clk)
  );

  pcu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_write),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else begin
      freq <= freq_in;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp   <= '0;
      phase <= '0;
    end else begin
      amp   <= amp_in;
      phase <= phase_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unresolved <= 1'b0;
    end else if (verdict_write) begin
      unresolved <= unresolved_in;
    end
  end

endmodule
