// ----------------------------------------------------------------------------
// dfe_reset_sync.v  Asynchronous reset synchronizer
// ----------------------------------------------------------------------------

module dfe_reset_sync (
  input  clock,
  input  reset_n,
  output reset
);

  reg [1:0] stage;

  // Both stages set asynchronously and clear one clock after another, so the
  // output is asserted at once and released on a clock edge.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n)
      stage <= 2'b11;
    else
      stage <= {stage[0], 1'b0};
  end

  assign reset = stage[1];

endmodule
