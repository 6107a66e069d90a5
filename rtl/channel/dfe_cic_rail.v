// ----------------------------------------------------------------------------
// dfe_cic_rail.v  Pruned CIC integrators and combs, one rail
// ----------------------------------------------------------------------------

module dfe_cic_rail (
  input                    clock,
  input                    reset,
  input                    restart,
  input             [2:0]  log2_ratio,
  input                    strobe,
  input                    strobe_late,
  input                    keep,
  input  signed     [17:0] data,
  output reg signed [19:0] result
);

  // ==========================================================================
  // Input capture and gain shift
  // ==========================================================================

  reg  signed [17:0] capture;
  reg  signed [52:0] shifted;

  // data is a clk_h register, captured here with no logic between
  always @(posedge clock) begin
    capture <= data;
  end

  // left shift by 5 * (7 - log2 R), so every ratio fills the word pruned for 128
  always @(*) begin
    case (log2_ratio)
      3'd3:    shifted = {{15{capture[17]}}, capture, 20'd0};
      3'd4:    shifted = {{20{capture[17]}}, capture, 15'd0};
      3'd5:    shifted = {{25{capture[17]}}, capture, 10'd0};
      3'd6:    shifted = {{30{capture[17]}}, capture, 5'd0};
      3'd7:    shifted = {{35{capture[17]}}, capture};
      default: shifted = {{10{capture[17]}}, capture, 25'd0};
    endcase
  end

  // ==========================================================================
  // Integrators, pruned for R = 128
  // ==========================================================================

  reg [52:0] integrator_1;
  reg [45:0] integrator_2;
  reg [39:0] integrator_3;
  reg [33:0] integrator_4;
  reg [28:0] integrator_5;

  always @(posedge clock) begin
    if (restart) begin
      integrator_1 <= 53'd0;
      integrator_2 <= 46'd0;
      integrator_3 <= 40'd0;
      integrator_4 <= 34'd0;
      integrator_5 <= 29'd0;
    end else begin
      integrator_1 <= integrator_1 + shifted;
      integrator_2 <= integrator_2 + integrator_1[52:7];
      integrator_3 <= integrator_3 + integrator_2[45:6];
      integrator_4 <= integrator_4 + integrator_3[39:6];
      integrator_5 <= integrator_5 + integrator_4[33:5];
    end
  end

  // ==========================================================================
  // Combs: 1 and 2 on the strobe, 3 to 5 one clk_q cycle later
  // ==========================================================================

  wire [25:0] comb_input_1;
  wire [25:0] comb_1;
  wire [24:0] comb_input_2;
  wire [24:0] comb_2;
  reg  [23:0] comb_input_3;
  wire [23:0] comb_3;
  wire [22:0] comb_input_4;
  wire [22:0] comb_4;
  wire [22:0] comb_5;
  reg  [25:0] comb_delay_1;
  reg  [24:0] comb_delay_2;
  reg  [23:0] comb_delay_3;
  reg  [22:0] comb_delay_4;
  reg  [22:0] comb_delay_5;

  assign comb_input_1 = integrator_5[28:3];
  assign comb_1       = comb_input_1 - comb_delay_1;
  assign comb_input_2 = comb_1[25:1];
  assign comb_2       = comb_input_2 - comb_delay_2;

  always @(posedge clock) begin
    if (strobe) begin
      comb_delay_1 <= comb_input_1;
      comb_delay_2 <= comb_input_2;
      comb_input_3 <= comb_2[24:1];
    end
  end

  assign comb_3       = comb_input_3 - comb_delay_3;
  assign comb_input_4 = comb_3[23:1];
  assign comb_4       = comb_input_4 - comb_delay_4;
  assign comb_5       = comb_4 - comb_delay_5;

  always @(posedge clock) begin
    if (strobe_late) begin
      comb_delay_3 <= comb_input_3;
      comb_delay_4 <= comb_input_4;
      comb_delay_5 <= comb_4;
    end
  end

  always @(posedge clock) begin
    if (reset)
      result <= 20'sd0;
    else if (keep)
      result <= comb_5[22:3];
  end

endmodule
