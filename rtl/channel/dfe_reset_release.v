// ----------------------------------------------------------------------------
// dfe_reset_release.v  Partition reset, released on a clk_q edge
// ----------------------------------------------------------------------------

module dfe_reset_release (
  input       clk_f,
  input       clk_h,
  input       clk_q,
  input       reset_request,
  input       sync,
  input [1:0] phase,
  output reg  reset_f,
  output reg  reset_h,
  output reg  reset_q
);

  reg  reset_hold;
  reg  hold_seen;
  wire quarter_edge;
  wire quarter_next;

  // The hold register falls only where the phase becomes 3, so the three
  // domain registers all capture the release at the following clk_q edge.
  // hold_seen keeps it up until a clk_q edge has captured it, so that even a
  // one-cycle request resets the clk_q logic.
  assign quarter_edge = (phase == 2'd3);
  assign quarter_next = (phase == 2'd2) && !sync;

  always @(posedge clk_f) begin
    reset_hold <= reset_request || (reset_hold && !(quarter_next && hold_seen));
    hold_seen  <= reset_hold && (hold_seen || quarter_edge);
  end

  // one capture register per domain
  always @(posedge clk_f) begin
    reset_f <= reset_hold;
  end

  always @(posedge clk_h) begin
    reset_h <= reset_hold;
  end

  always @(posedge clk_q) begin
    reset_q <= reset_hold;
  end

endmodule
