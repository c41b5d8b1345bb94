module pcu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n,
  output logic released
);

  pcu_sync u_sync (
    .clk   (clk),
    .rst_n (rst_in_n),
    .d     (1'b1),
    .q     (released)
  );

  // scan test drives the reset from the pin
  assign rst_n = test_mode ? rst_in_n : released;

endmodule
