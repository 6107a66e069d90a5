// ----------------------------------------------------------------------------
// dfe_correction_router.v  Timing corrections routed and gated by channel
// ----------------------------------------------------------------------------
module dfe_correction_router (
  input             clk_q,
  input             reset,
  input      [15:0] tc_data,
  input      [2:0]  tc_chan,
  input             tc_valid,
  input      [7:0]  channel_hold,
  input      [7:0]  burst_start,
  input      [7:0]  first_beat_sent,
  output reg [15:0] correction_data,
  output reg [7:0]  correction_valid
);

  // --------------------------------------------------------------------------
  // Enable per channel
  // --------------------------------------------------------------------------

  reg [7:0] enabled;

  integer k;

  always @(posedge clk_q) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reset | channel_hold[k] | burst_start[k])
        enabled[k] <= 1'b0;
      else if (first_beat_sent[k])
        enabled[k] <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Input register beside the east pins
  // --------------------------------------------------------------------------

  wire [7:0] forward;

  genvar g;

  generate
    for (g = 0; g < 8; g = g + 1) begin : channel
      assign forward[g] = tc_valid & (tc_chan == g) & enabled[g] & ~burst_start[g] & ~channel_hold[g];
    end
  endgenerate

  always @(posedge clk_q) begin
    correction_data <= tc_data;
    if (reset)
      correction_valid <= 8'd0;
    else
      correction_valid <= forward;
  end

endmodule
