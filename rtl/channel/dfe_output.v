// ----------------------------------------------------------------------------
// dfe_output.v  Output gain, beat pairing and burst marks
// ----------------------------------------------------------------------------

module dfe_output (
  input                    clk_q,
  input                    reset_q,

  input             [15:0] effective_gain,
  input                    burst_start,
  input             [15:0] burst_length,

  input                    in_valid,
  input                    in_first,
  input                    in_current,
  input      signed [16:0] in_i,
  input      signed [16:0] in_q,

  output reg               out_valid,
  output reg        [63:0] out_data,
  output reg               out_sob,
  output reg               out_eob
);

  // --------------------------------------------------------------------------
  // Serial gain multiply
  // --------------------------------------------------------------------------

  // Shaping FIR outputs are at least 24 edges apart, so the gain is applied
  // one bit per edge, least significant first, with exact halving.
  reg signed [16:0] multiplicand_i;
  reg signed [16:0] multiplicand_q;
  reg        [15:0] gain_bits;
  reg signed [33:0] product_i;
  reg signed [33:0] product_q;
  reg        [4:0]  multiplier_count;
  reg               multiplier_first;
  reg               multiplier_current;

  wire signed [34:0] addend_i = gain_bits[0] ? $signed({multiplicand_i, 16'd0}) : 35'sd0;
  wire signed [34:0] addend_q = gain_bits[0] ? $signed({multiplicand_q, 16'd0}) : 35'sd0;
  wire signed [34:0] sum_i = product_i + addend_i;
  wire signed [34:0] sum_q = product_q + addend_q;
  wire signed [33:0] step_i = sum_i[34:1];
  wire signed [33:0] step_q = sum_q[34:1];

  always @(posedge clk_q) begin
    if (reset_q)
      multiplier_count <= 5'd0;
    else if (in_valid)
      multiplier_count <= 5'd16;
    else if (multiplier_count != 5'd0)
      multiplier_count <= multiplier_count - 5'd1;
    if (in_valid) begin
      multiplicand_i <= in_i;
      multiplicand_q <= in_q;
      multiplier_first <= in_first;
      gain_bits <= effective_gain;
      product_i <= 34'sd0;
      product_q <= 34'sd0;
    end else if (multiplier_count != 5'd0) begin
      gain_bits <= {1'b0, gain_bits[15:1]};
      product_i <= step_i;
      product_q <= step_q;
    end
    if (reset_q | burst_start)
      multiplier_current <= 1'b0;
    else if (in_valid)
      multiplier_current <= in_current;
  end

  // --------------------------------------------------------------------------
  // Round and saturate to 16 bits
  // --------------------------------------------------------------------------

  wire signed [19:0] rounded_i = $signed(step_i[33:15]) + $signed({1'b0, step_i[14]});
  wire signed [19:0] rounded_q = $signed(step_q[33:15]) + $signed({1'b0, step_q[14]});

  reg               scaled_valid;
  reg               scaled_first;
  reg               scaled_current;
  reg signed [15:0] scaled_i;
  reg signed [15:0] scaled_q;

  always @(posedge clk_q) begin
    if (reset_q)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= (multiplier_count == 5'd1);
    if (multiplier_count == 5'd1) begin
      scaled_first <= multiplier_first;
      scaled_i <= (rounded_i > 20'sd32767) ? 16'sd32767 : (rounded_i < -20'sd32768) ? -16'sd32768 : rounded_i[15:0];
      scaled_q <= (rounded_q > 20'sd32767) ? 16'sd32767 : (rounded_q < -20'sd32768) ? -16'sd32768 : rounded_q[15:0];
    end
    if (reset_q | burst_start)
      scaled_current <= 1'b0;
    else if (multiplier_count == 5'd1)
      scaled_current <= multiplier_current;
  end

  // --------------------------------------------------------------------------
  // Beat pairing and burst marks
  // --------------------------------------------------------------------------

  reg [15:0] remaining;
  reg        armed;
  reg        burst_open;
  reg        pair_phase;
  reg        first_beat;
  reg [31:0] on_time;

  wire [31:0] sample = {scaled_i, scaled_q};
  wire        begin_pairs = scaled_valid & armed & scaled_first & scaled_current;
  wire        take_on_time = scaled_valid & burst_open & ~armed & ~pair_phase;
  wire        emit = scaled_valid & burst_open & ~armed & pair_phase;

  always @(posedge clk_q) begin
    if (reset_q) begin
      remaining <= 16'd0;
      armed <= 1'b0;
      burst_open <= 1'b0;
      pair_phase <= 1'b0;
      out_valid <= 1'b0;
      out_sob <= 1'b0;
      out_eob <= 1'b0;
    end else if (burst_start) begin
      remaining <= burst_length;
      armed <= (burst_length != 16'd0);
      burst_open <= 1'b0;
      pair_phase <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= emit;
      if (begin_pairs) begin
        armed <= 1'b0;
        burst_open <= 1'b1;
        first_beat <= 1'b1;
        pair_phase <= 1'b1;
      end else if (take_on_time) begin
        pair_phase <= 1'b1;
      end else if (emit) begin
        out_sob <= first_beat;
        out_eob <= (remaining == 16'd1);
        first_beat <= 1'b0;
        pair_phase <= 1'b0;
        remaining <= remaining - 16'd1;
        burst_open <= (remaining != 16'd1);
      end
    end
    if (begin_pairs | take_on_time)
      on_time <= sample;
    if (emit & ~burst_start)
      out_data <= {on_time, sample};
  end

endmodule
