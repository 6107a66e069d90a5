// ----------------------------------------------------------------------------
// dfe_halving_stage2.v  Fifth-order nonrecursive halving stage on clk_h
// ----------------------------------------------------------------------------

module dfe_halving_stage2 (
  input                    clock,
  input  signed     [20:0] sample,
  output reg signed [17:0] result
);

  // sample is a clk_f register, captured here with no logic between
  reg signed [20:0] capture;
  reg signed [20:0] delay_0;
  reg signed [21:0] sum_1;
  reg signed [21:0] delay_1;
  reg signed [22:0] sum_2;
  reg signed [22:0] delay_2;
  reg signed [23:0] sum_3;
  reg signed [23:0] delay_3;
  reg signed [24:0] sum_4;
  reg signed [24:0] delay_4;
  wire signed [25:0] sum_5;

  assign sum_5 = sum_4 + delay_4;

  always @(posedge clock) begin
    capture <= sample;
    delay_0 <= capture;
    sum_1   <= capture + delay_0;
    delay_1 <= sum_1;
    sum_2   <= sum_1 + delay_1;
    delay_2 <= sum_2;
    sum_3   <= sum_2 + delay_2;
    delay_3 <= sum_3;
    sum_4   <= sum_3 + delay_3;
    delay_4 <= sum_4;
    result  <= sum_5[25:8];
  end

endmodule
