module pcu_est_sincos (
  input  logic [9:0]  angle,
  output logic [10:0] cosine_magnitude,
  output logic [10:0] sine_magnitude,
  output logic        cosine_negative,
  output logic        sine_negative
);

  import pcu_tables_pkg::SIN_TABLE;
  import pcu_tables_pkg::COS_TABLE;

  // Both magnitudes come from the first octant, because sin(r) equals
  // cos(256 - r) exactly in the tables. Each table then holds 129 entries,
  // zero above, and one index serves both.
  logic [10:0] octant_sine   [256];
  logic [10:0] octant_cosine [256];

  for (genvar j = 0; j < 256; j++) begin : g_octant
    if (j <= 128) begin : g_entry
      assign octant_sine[j]   = SIN_TABLE[j][10:0];
      assign octant_cosine[j] = COS_TABLE[j][10:0];
    end else begin : g_unused
      assign octant_sine[j]   = '0;
      assign octant_cosine[j] = '0;
    end
  end

  logic [7:0]  fold;
  logic [7:0]  index;
  logic [10:0] sine_value;
  logic [10:0] cosine_value;
  logic        swap;

  assign fold  = angle[7:0];
  assign index = fold[7] ? 8'd0 - fold : fold;

  assign sine_value   = octant_sine[index];
  assign cosine_value = octant_cosine[index];

  // first quarter, then the quadrant
  assign swap             = fold[7] ^ angle[8];
  assign sine_magnitude   = swap ? cosine_value : sine_value;
  assign cosine_magnitude = swap ? sine_value : cosine_value;

  assign cosine_negative = angle[9] ^ angle[8];
  assign sine_negative   = angle[9];

endmodule
