module pcu_est_sincos (
  input  logic [9:0]  angle,
  output logic [10:0] cosine_magnitude,
  output logic [10:0] sine_magnitude,
  output logic        cosine_negative,
  output logic        sine_negative
);

  import pcu_tables_pkg::SIN_TABLE;

  // The quarter wave is read twice, once rising and once falling, so that
  // both outputs come from 256-entry tables. The full tables have exactly
  // these symmetries.
  logic [10:0] rising  [256];
  logic [10:0] falling [256];

  for (genvar r = 0; r < 256; r++) begin : g_quarter
    assign rising[r]  = SIN_TABLE[r][10:0];
    assign falling[r] = SIN_TABLE[256 - r][10:0];
  end

  logic [10:0] near;
  logic [10:0] far;

  assign near = rising[angle[7:0]];
  assign far  = falling[angle[7:0]];

  assign cosine_magnitude = angle[8] ? near : far;
  assign sine_magnitude   = angle[8] ? far : near;

  // quadrant signs
  assign cosine_negative = angle[9] ^ angle[8];
  assign sine_negative   = angle[9];

endmodule
