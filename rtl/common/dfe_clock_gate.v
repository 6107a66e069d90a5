// ----------------------------------------------------------------------------
// dfe_clock_gate.v  Integrated clock gate wrapper
// ----------------------------------------------------------------------------

module dfe_clock_gate (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
