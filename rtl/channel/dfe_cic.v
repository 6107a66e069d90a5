// ----------------------------------------------------------------------------
// dfe_cic.v  Fifth-order CIC decimator, R = 4 to 128
// ----------------------------------------------------------------------------

module dfe_cic (
  input                clock,
  input                reset,
  input         [2:0]  log2_ratio,
  input  signed [17:0] data_i,
  input  signed [17:0] data_q,
  output reg           cic_valid,
  output signed [19:0] cic_i,
  output signed [19:0] cic_q
);

  // ==========================================================================
  // Ratio capture and restart
  // ==========================================================================

  // After reset release the integrators stay clear up to q-cycle 10, the
  // first CIC input that holds no sample from before the release.
  localparam [3:0] SETTLE_CYCLES = 4'd10;

  reg  [2:0] ratio_capture;
  reg  [2:0] ratio_active;
  reg  [3:0] settle;
  wire       restart;

  always @(posedge clock) begin
    ratio_capture <= log2_ratio;
    ratio_active  <= ratio_capture;
  end

  always @(posedge clock) begin
    if (reset)
      settle <= SETTLE_CYCLES;
    else if (settle != 4'd0)
      settle <= settle - 4'd1;
  end

  assign restart = reset || (settle != 4'd0) || (ratio_capture != ratio_active);

  // ==========================================================================
  // Decimation strobes
  // ==========================================================================

  reg  [6:0] ratio_mask;
  reg  [6:0] count;
  reg  [2:0] outputs_seen;
  reg        strobe_late;
  wire       strobe;
  wire       keep;

  // codes 0 and 1 act as 2
  always @(*) begin
    case (ratio_active)
      3'd3:    ratio_mask = 7'h07;
      3'd4:    ratio_mask = 7'h0f;
      3'd5:    ratio_mask = 7'h1f;
      3'd6:    ratio_mask = 7'h3f;
      3'd7:    ratio_mask = 7'h7f;
      default: ratio_mask = 7'h03;
    endcase
  end

  assign strobe = !restart && ((count & ratio_mask) == ratio_mask);

  always @(posedge clock) begin
    if (restart)
      count <= 7'd0;
    else
      count <= count + 7'd1;
  end

  // The first five outputs after a restart still hold comb state from before it.
  always @(posedge clock) begin
    if (restart)
      outputs_seen <= 3'd0;
    else if (strobe && outputs_seen != 3'd6)
      outputs_seen <= outputs_seen + 3'd1;
  end

  assign keep = !restart && strobe_late && (outputs_seen == 3'd6);

  always @(posedge clock) begin
    if (restart)
      strobe_late <= 1'b0;
    else
      strobe_late <= strobe;
  end

  always @(posedge clock) begin
    cic_valid <= keep;
  end

  // ==========================================================================
  // Rails
  // ==========================================================================

  dfe_cic_rail u_rail_i (
    .clock       (clock),
    .reset       (reset),
    .restart     (restart),
    .log2_ratio  (ratio_active),
    .strobe      (strobe),
    .strobe_late (strobe_late),
    .keep        (keep),
    .data        (data_i),
    .result      (cic_i)
  );

  dfe_cic_rail u_rail_q (
    .clock       (clock),
    .reset       (reset),
    .restart     (restart),
    .log2_ratio  (ratio_active),
    .strobe      (strobe),
    .strobe_late (strobe_late),
    .keep        (keep),
    .data        (data_q),
    .result      (cic_q)
  );

endmodule
