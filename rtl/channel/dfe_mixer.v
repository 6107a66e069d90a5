// ----------------------------------------------------------------------------
// dfe_mixer.v  Real-to-complex mixer, two pipelined multiplies
// ----------------------------------------------------------------------------

module dfe_mixer (
  input                    clock,
  input  signed     [13:0] sample,
  input  signed     [15:0] nco_i,
  input  signed     [15:0] nco_q,
  output reg signed [15:0] mixer_i,
  output reg signed [15:0] mixer_q
);

  // ==========================================================================
  // Nibble products
  // ==========================================================================

  // Each multiply is cut into four 14 x 4 products, each a sum of four rows,
  // so that no stage holds more than a four-row sum.
  function signed [17:0] nibble_product;
    input signed [13:0] value;
    input        [3:0]  nibble;
    input               signed_nibble;
    reg   signed [17:0] row_0;
    reg   signed [17:0] row_1;
    reg   signed [17:0] row_2;
    reg   signed [17:0] row_3;
    begin
      row_0 = nibble[0] ? value : 18'sd0;
      row_1 = nibble[1] ? (value <<< 1) : 18'sd0;
      row_2 = nibble[2] ? (value <<< 2) : 18'sd0;
      row_3 = nibble[3] ? (value <<< 3) : 18'sd0;
      nibble_product = signed_nibble ? (row_0 + row_1 + row_2 - row_3) : (row_0 + row_1 + row_2 + row_3);
    end
  endfunction

  reg signed [17:0] product_i_0;
  reg signed [17:0] product_i_1;
  reg signed [17:0] product_i_2;
  reg signed [17:0] product_i_3;
  reg signed [17:0] product_q_0;
  reg signed [17:0] product_q_1;
  reg signed [17:0] product_q_2;
  reg signed [17:0] product_q_3;

  always @(posedge clock) begin
    product_i_0 <= nibble_product(sample, nco_i[3:0], 1'b0);
    product_i_1 <= nibble_product(sample, nco_i[7:4], 1'b0);
    product_i_2 <= nibble_product(sample, nco_i[11:8], 1'b0);
    product_i_3 <= nibble_product(sample, nco_i[15:12], 1'b1);
    product_q_0 <= nibble_product(sample, nco_q[3:0], 1'b0);
    product_q_1 <= nibble_product(sample, nco_q[7:4], 1'b0);
    product_q_2 <= nibble_product(sample, nco_q[11:8], 1'b0);
    product_q_3 <= nibble_product(sample, nco_q[15:12], 1'b1);
  end

  // ==========================================================================
  // Byte sums
  // ==========================================================================

  // The rounding constant of the output (2^12) enters the lower byte sum.
  reg signed [21:0] sum_i_low;
  reg signed [21:0] sum_i_high;
  reg signed [21:0] sum_q_low;
  reg signed [21:0] sum_q_high;

  always @(posedge clock) begin
    sum_i_low  <= product_i_0 + (product_i_1 <<< 4) + 22'sd4096;
    sum_i_high <= product_i_2 + (product_i_3 <<< 4);
    sum_q_low  <= product_q_0 + (product_q_1 <<< 4) + 22'sd4096;
    sum_q_high <= product_q_2 + (product_q_3 <<< 4);
  end

  // ==========================================================================
  // Final sum, rounded to 16 bits
  // ==========================================================================

  wire signed [29:0] full_i;
  wire signed [29:0] full_q;

  assign full_i = sum_i_low + (sum_i_high <<< 8);
  assign full_q = sum_q_low + (sum_q_high <<< 8);

  always @(posedge clock) begin
    mixer_i <= full_i[28:13];
    mixer_q <= full_q[28:13];
  end

endmodule
