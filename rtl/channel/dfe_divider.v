// ----------------------------------------------------------------------------
// dfe_divider.v  Two-bit clock divider with sync and gates
// ----------------------------------------------------------------------------

module dfe_divider (
  input        clock,
  input        test_enable,
  input        sync,
  output [1:0] phase,
  output       clk_h,
  output       clk_q
);

  reg  [1:0] phase_count;
  wire       quarter_enable;

  // phase counter, never reset
  always @(posedge clock) begin
    if (sync)
      phase_count <= 2'd0;
    else
      phase_count <= phase_count + 2'd1;
  end

  assign phase          = phase_count;
  assign quarter_enable = (phase_count == 2'd3);

  // gated clocks
  dfe_clock_gate u_gate_half (
    .clock       (clock),
    .enable      (phase_count[0]),
    .test_enable (test_enable),
    .gated_clock (clk_h)
  );

  dfe_clock_gate u_gate_quarter (
    .clock       (clock),
    .enable      (quarter_enable),
    .test_enable (test_enable),
    .gated_clock (clk_q)
  );

  // phase checks
  // These registers only feed the assertions. The phase is unknown until the
  // first sync, so an unknown phase that merely counts on is accepted. The
  // check starts one edge after time zero, so that a random start of the
  // history registers is never judged.
  reg       sync_previous;
  reg [1:0] phase_previous;
  reg       checking = 1'b0;

  always @(posedge clock) begin
    sync_previous  <= sync;
    phase_previous <= phase_count;
    checking       <= 1'b1;
    if (checking && sync_previous)
      assert (phase_count == 2'd0);
    if (checking && !sync_previous)
      assert (phase_count === phase_previous + 2'd1);
  end

endmodule
