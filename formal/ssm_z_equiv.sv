// Both z units on one clock and the same operands.
module ssm_z_equiv (
  input  logic               clk,
  input  logic signed [13:0] rc,
  input  logic signed [12:0] scale,
  output logic signed [9:0]  z_release,
  output logic signed [9:0]  z_booth
);

  ssm_z_unit_r11 u_release (
    .clk_p10  (clk),
    .clk_p11  (clk),
    .p9_rc    (rc),
    .p9_scale (scale),
    .p11_z    (z_release)
  );

  ssm_z_unit u_booth (
    .clk_p10  (clk),
    .clk_p11  (clk),
    .p9_rc    (rc),
    .p9_scale (scale),
    .p11_z    (z_booth)
  );

endmodule
