// ----------------------------------------------------------------------------
// dfe_prefilter.v  CIC droop and B-spline prefilter, time-multiplexed
// ----------------------------------------------------------------------------

`include "dfe_filter_constants.vh"

module dfe_prefilter (
  input                    clk_q,
  input                    reset_q,
  input                    scan_en,

  input                    in_valid,
  input      signed [19:0] in_i,
  input      signed [19:0] in_q,

  output reg               out_valid,
  output reg signed [15:0] out_i,
  output reg signed [15:0] out_q
);

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  wire delay_clock;

  dfe_clock_gate u_delay_gate (
    .clock       (clk_q),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clock (delay_clock)
  );

  reg signed [15:0] delay_i [0:6];
  reg signed [15:0] delay_q [0:6];
  reg        [6:0]  filled;

  integer index;

  always @(posedge delay_clock) begin
    delay_i[0] <= in_i[19:4];
    delay_q[0] <= in_q[19:4];
    for (index = 1; index < 7; index = index + 1) begin
      delay_i[index] <= delay_i[index - 1];
      delay_q[index] <= delay_q[index - 1];
    end
  end

  // entries not yet written since reset read as zero
  always @(posedge clk_q) begin
    if (reset_q)
      filled <= 7'd0;
    else if (in_valid)
      filled <= {filled[5:0], 1'b1};
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  reg       active;
  reg [1:0] tap;

  always @(posedge clk_q) begin
    if (reset_q) begin
      active <= 1'b0;
      tap <= 2'd0;
    end else if (in_valid) begin
      active <= 1'b1;
      tap <= 2'd0;
    end else if (active) begin
      active <= (tap != 2'd3);
      tap <= tap + 2'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Symmetric pair
  // --------------------------------------------------------------------------

  wire signed [15:0] tap_i [0:6];
  wire signed [15:0] tap_q [0:6];

  genvar position;
  generate
    for (position = 0; position < 7; position = position + 1) begin : gate
      assign tap_i[position] = filled[position] ? delay_i[position] : 16'sd0;
      assign tap_q[position] = filled[position] ? delay_q[position] : 16'sd0;
    end
  endgenerate

  reg signed [15:0] near_i;
  reg signed [15:0] near_q;
  reg signed [15:0] far_i;
  reg signed [15:0] far_q;

  always @(*) begin
    case (tap)
      2'd0: begin
        near_i = tap_i[0];
        near_q = tap_q[0];
        far_i = tap_i[6];
        far_q = tap_q[6];
      end
      2'd1: begin
        near_i = tap_i[1];
        near_q = tap_q[1];
        far_i = tap_i[5];
        far_q = tap_q[5];
      end
      2'd2: begin
        near_i = tap_i[2];
        near_q = tap_q[2];
        far_i = tap_i[4];
        far_q = tap_q[4];
      end
      default: begin
        near_i = tap_i[3];
        near_q = tap_q[3];
        far_i = 16'sd0;
        far_q = 16'sd0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Pair, constant multiply and accumulate, one register each
  // --------------------------------------------------------------------------

  reg               valid_1;
  reg               last_1;
  reg        [1:0]  tap_1;
  reg signed [16:0] pair_i_1;
  reg signed [16:0] pair_q_1;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_1 <= 1'b0;
    else
      valid_1 <= active;
    last_1 <= (tap == 2'd3);
    tap_1 <= tap;
    pair_i_1 <= near_i + far_i;
    pair_q_1 <= near_q + far_q;
  end

  // Every tap has at most three signed digits, so a product is the sum of
  // three shifted copies of the pair. A negative digit adds the complement,
  // and the missing ones come in as the carry.
  function signed [27:0] digit;
    input signed [16:0] pair;
    input integer       sign;
    input integer       shift;
    reg   signed [27:0] wide;
    begin
      wide = pair;
      wide = wide <<< shift;
      if (sign > 0)
        digit = wide;
      else if (sign < 0)
        digit = ~wide;
      else
        digit = 28'sd0;
    end
  endfunction

  reg signed [27:0] digit_a_i;
  reg signed [27:0] digit_b_i;
  reg signed [27:0] digit_c_i;
  reg signed [27:0] digit_a_q;
  reg signed [27:0] digit_b_q;
  reg signed [27:0] digit_c_q;
  reg        [1:0]  complements;

  always @(*) begin
    case (tap_1)
      2'd0: begin
        digit_a_i = digit(pair_i_1, `PREFILTER_SIGN_0_0, `PREFILTER_SHIFT_0_0);
        digit_b_i = digit(pair_i_1, `PREFILTER_SIGN_0_1, `PREFILTER_SHIFT_0_1);
        digit_c_i = digit(pair_i_1, `PREFILTER_SIGN_0_2, `PREFILTER_SHIFT_0_2);
        digit_a_q = digit(pair_q_1, `PREFILTER_SIGN_0_0, `PREFILTER_SHIFT_0_0);
        digit_b_q = digit(pair_q_1, `PREFILTER_SIGN_0_1, `PREFILTER_SHIFT_0_1);
        digit_c_q = digit(pair_q_1, `PREFILTER_SIGN_0_2, `PREFILTER_SHIFT_0_2);
        complements = (`PREFILTER_SIGN_0_0 < 0) + (`PREFILTER_SIGN_0_1 < 0) + (`PREFILTER_SIGN_0_2 < 0);
      end
      2'd1: begin
        digit_a_i = digit(pair_i_1, `PREFILTER_SIGN_1_0, `PREFILTER_SHIFT_1_0);
        digit_b_i = digit(pair_i_1, `PREFILTER_SIGN_1_1, `PREFILTER_SHIFT_1_1);
        digit_c_i = digit(pair_i_1, `PREFILTER_SIGN_1_2, `PREFILTER_SHIFT_1_2);
        digit_a_q = digit(pair_q_1, `PREFILTER_SIGN_1_0, `PREFILTER_SHIFT_1_0);
        digit_b_q = digit(pair_q_1, `PREFILTER_SIGN_1_1, `PREFILTER_SHIFT_1_1);
        digit_c_q = digit(pair_q_1, `PREFILTER_SIGN_1_2, `PREFILTER_SHIFT_1_2);
        complements = (`PREFILTER_SIGN_1_0 < 0) + (`PREFILTER_SIGN_1_1 < 0) + (`PREFILTER_SIGN_1_2 < 0);
      end
      2'd2: begin
        digit_a_i = digit(pair_i_1, `PREFILTER_SIGN_2_0, `PREFILTER_SHIFT_2_0);
        digit_b_i = digit(pair_i_1, `PREFILTER_SIGN_2_1, `PREFILTER_SHIFT_2_1);
        digit_c_i = digit(pair_i_1, `PREFILTER_SIGN_2_2, `PREFILTER_SHIFT_2_2);
        digit_a_q = digit(pair_q_1, `PREFILTER_SIGN_2_0, `PREFILTER_SHIFT_2_0);
        digit_b_q = digit(pair_q_1, `PREFILTER_SIGN_2_1, `PREFILTER_SHIFT_2_1);
        digit_c_q = digit(pair_q_1, `PREFILTER_SIGN_2_2, `PREFILTER_SHIFT_2_2);
        complements = (`PREFILTER_SIGN_2_0 < 0) + (`PREFILTER_SIGN_2_1 < 0) + (`PREFILTER_SIGN_2_2 < 0);
      end
      default: begin
        digit_a_i = digit(pair_i_1, `PREFILTER_SIGN_3_0, `PREFILTER_SHIFT_3_0);
        digit_b_i = digit(pair_i_1, `PREFILTER_SIGN_3_1, `PREFILTER_SHIFT_3_1);
        digit_c_i = digit(pair_i_1, `PREFILTER_SIGN_3_2, `PREFILTER_SHIFT_3_2);
        digit_a_q = digit(pair_q_1, `PREFILTER_SIGN_3_0, `PREFILTER_SHIFT_3_0);
        digit_b_q = digit(pair_q_1, `PREFILTER_SIGN_3_1, `PREFILTER_SHIFT_3_1);
        digit_c_q = digit(pair_q_1, `PREFILTER_SIGN_3_2, `PREFILTER_SHIFT_3_2);
        complements = (`PREFILTER_SIGN_3_0 < 0) + (`PREFILTER_SIGN_3_1 < 0) + (`PREFILTER_SIGN_3_2 < 0);
      end
    endcase
  end

  reg               valid_2;
  reg               first_2;
  reg               last_2;
  reg signed [27:0] product_i_2;
  reg signed [27:0] product_q_2;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    first_2 <= (tap_1 == 2'd0);
    last_2 <= last_1;
    product_i_2 <= digit_a_i + digit_b_i + digit_c_i + {26'd0, complements};
    product_q_2 <= digit_a_q + digit_b_q + digit_c_q + {26'd0, complements};
  end

  reg               done;
  reg signed [28:0] accumulator_i;
  reg signed [28:0] accumulator_q;

  // the rounding constant seeds the first tap
  wire signed [28:0] base_i = first_2 ? 29'sd512 : accumulator_i;
  wire signed [28:0] base_q = first_2 ? 29'sd512 : accumulator_q;

  always @(posedge clk_q) begin
    if (reset_q)
      done <= 1'b0;
    else
      done <= valid_2 & last_2;
    if (valid_2) begin
      accumulator_i <= base_i + product_i_2;
      accumulator_q <= base_q + product_q_2;
    end
  end

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  wire signed [18:0] scaled_i = accumulator_i[28:10];
  wire signed [18:0] scaled_q = accumulator_q[28:10];

  always @(posedge clk_q) begin
    if (reset_q)
      out_valid <= 1'b0;
    else
      out_valid <= done;
    if (done) begin
      out_i <= (scaled_i > 19'sd32767) ? 16'sd32767 : (scaled_i < -19'sd32768) ? -16'sd32768 : scaled_i[15:0];
      out_q <= (scaled_q > 19'sd32767) ? 16'sd32767 : (scaled_q < -19'sd32768) ? -16'sd32768 : scaled_q[15:0];
    end
  end

endmodule
