module pcu_sram_256x48 (
  input  logic        clk,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din,
  input  logic [47:0] bist_bm
);

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // the macro allows no access from one cycle before to one cycle after a change of A_BIST_EN
  property quiet_around_bist_switch;
    @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en) |-> !$past(men || bist_men) && !(men || bist_men);
  endproperty

  property quiet_after_bist_switch;
    @(posedge clk) !$isunknown($past(bist_en)) && $changed(bist_en) |=> !(men || bist_men);
  endproperty

  assert property (quiet_around_bist_switch)
    else $error("sram access before or with a change of bist_en");

  assert property (quiet_after_bist_switch)
    else $error("sram access after a change of bist_en");

endmodule
