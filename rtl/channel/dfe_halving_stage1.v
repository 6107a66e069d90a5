// ----------------------------------------------------------------------------
// dfe_halving_stage1.v  Fifth-order nonrecursive halving stage on clk_f
// ----------------------------------------------------------------------------

module dfe_halving_stage1 (
  input                    clock,
  input  signed     [15:0] sample,
  output reg signed [20:0] result
);

  // Four full-rate (1 + z^-1) sections, then the pair sum of the even and odd
  // phase. The clk_h capture register takes every second pair sum, so this
  // register is the polyphase output of the decimator.
  reg signed [15:0] delay_0;
  reg signed [16:0] sum_1;
  reg signed [16:0] delay_1;
  reg signed [17:0] sum_2;
  reg signed [17:0] delay_2;
  reg signed [18:0] sum_3;
  reg signed [18:0] delay_3;
  reg signed [19:0] sum_4;
  reg signed [19:0] delay_4;

  always @(posedge clock) begin
    delay_0 <= sample;
    sum_1   <= sample + delay_0;
    delay_1 <= sum_1;
    sum_2   <= sum_1 + delay_1;
    delay_2 <= sum_2;
    sum_3   <= sum_2 + delay_2;
    delay_3 <= sum_3;
    sum_4   <= sum_3 + delay_3;
    delay_4 <= sum_4;
    result  <= sum_4 + delay_4;
  end

endmodule
