// ----------------------------------------------------------------------------
// dfe_resampler.v  Cubic B-spline transposed Farrow resampler
// ----------------------------------------------------------------------------

module dfe_resampler (
  input                    clk_q,
  input                    reset_q,
  input                    scan_en,

  input             [24:0] step,
  input             [2:0]  log2_ratio,
  input                    load,
  input             [11:0] timing_offset,
  input                    correction_valid,
  input             [15:0] correction,

  input                    in_valid,
  input      signed [15:0] in_i,
  input      signed [15:0] in_q,

  output reg               out_valid,
  output reg               out_double,
  output reg               out_first,
  output reg               out_current,
  output reg signed [16:0] out_first_i,
  output reg signed [16:0] out_first_q,
  output reg signed [16:0] out_second_i,
  output reg signed [16:0] out_second_q
);

  // --------------------------------------------------------------------------
  // Edge 3: fractional accumulator and mu
  // --------------------------------------------------------------------------

  // The accumulator counts output periods with LSB 2^-24 and holds [-4, 4)
  // between inputs, so corrections that arrive without an input add up.
  reg signed [26:0] accumulator;
  reg        [25:0] elapsed;
  reg               pending_first;

  // ratio codes below 2 run the CIC at R = 4
  wire        [2:0]  ratio_shift = (log2_ratio < 3'd2) ? 3'd2 : log2_ratio;
  wire        [25:0] step_part = {1'b0, step} >> ratio_shift;
  wire signed [28:0] offset_term = {5'd0, timing_offset, 12'd0};
  wire signed [28:0] correction_term = correction_valid ? {{4{correction[15]}}, correction, 9'd0} : 29'sd0;
  wire signed [28:0] base = load ? offset_term - $signed({3'd0, elapsed}) : accumulator + correction_term;
  wire signed [28:0] total = base + $signed({4'd0, step});

  reg        [1:0]  carries;
  reg signed [26:0] accumulator_next;

  always @(*) begin
    carries = 2'd0;
    if (in_valid) begin
      if (total < 29'sd0) begin
        accumulator_next = 27'sd0;
      end else if (total < 29'sh1000000) begin
        accumulator_next = total[26:0];
      end else if (total < 29'sh2000000) begin
        carries = 2'd1;
        accumulator_next = total[26:0] - 27'sh1000000;
      end else if (total < 29'sh3000000) begin
        carries = 2'd2;
        accumulator_next = total[26:0] - 27'sh2000000;
      end else begin
        carries = 2'd2;
        accumulator_next = 27'shFFFFFF;
      end
    end else if (base > 29'sh3FFFFFF) begin
      accumulator_next = 27'sh3FFFFFF;
    end else if (base < -29'sh4000000) begin
      accumulator_next = -27'sh4000000;
    end else begin
      accumulator_next = base[26:0];
    end
  end

  wire starting = load | pending_first;
  wire first = starting & (carries != 2'd0);

  // A first-sample flag is current until the next load, and only a current
  // flag begins beats. Each load clears the current bits of every stage at its
  // edge. A flag in first_1 was made at or after the latest load, so that
  // stage needs no bit.
  wire clear = reset_q | load;

  reg               valid_1;
  reg        [1:0]  carries_1;
  reg               first_1;
  reg        [11:0] mu_1;
  reg signed [15:0] x_i_1;
  reg signed [15:0] x_q_1;

  always @(posedge clk_q) begin
    if (reset_q) begin
      accumulator <= 27'sd0;
      elapsed <= 26'd0;
      pending_first <= 1'b0;
      valid_1 <= 1'b0;
    end else begin
      accumulator <= accumulator_next;
      pending_first <= starting & ~first;
      valid_1 <= in_valid;
      if (in_valid)
        elapsed <= step_part;
      else if (~elapsed[25])
        elapsed <= elapsed + step_part;
    end
    carries_1 <= carries;
    first_1 <= first;
    mu_1 <= accumulator_next[23:12];
    x_i_1 <= in_i;
    x_q_1 <= in_q;
  end

  // --------------------------------------------------------------------------
  // Edge 4: mu^2, I mu, Q mu
  // --------------------------------------------------------------------------

  wire        [23:0] mu_square = mu_1 * mu_1;
  wire signed [28:0] x_mu_i = x_i_1 * $signed({1'b0, mu_1});
  wire signed [28:0] x_mu_q = x_q_1 * $signed({1'b0, mu_1});

  reg               valid_2;
  reg        [1:0]  carries_2;
  reg               first_2;
  reg               current_2;
  reg        [11:0] mu2_2;
  reg signed [15:0] x_i_2;
  reg signed [15:0] x_q_2;
  reg signed [15:0] p1_i_2;
  reg signed [15:0] p1_q_2;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    carries_2 <= carries_1;
    first_2 <= first_1;
    current_2 <= ~clear;
    mu2_2 <= mu_square[23:12];
    x_i_2 <= x_i_1;
    x_q_2 <= x_q_1;
    p1_i_2 <= x_mu_i[27:12];
    p1_q_2 <= x_mu_q[27:12];
  end

  // --------------------------------------------------------------------------
  // Edge 5: I mu^2, Q mu^2, I mu^3, Q mu^3
  // --------------------------------------------------------------------------

  wire signed [28:0] x_mu2_i = x_i_2 * $signed({1'b0, mu2_2});
  wire signed [28:0] x_mu2_q = x_q_2 * $signed({1'b0, mu2_2});
  wire signed [28:0] x_mu3_i = p1_i_2 * $signed({1'b0, mu2_2});
  wire signed [28:0] x_mu3_q = p1_q_2 * $signed({1'b0, mu2_2});

  reg               valid_3;
  reg        [1:0]  carries_3;
  reg               first_3;
  reg               current_3;
  reg signed [15:0] x_i_3;
  reg signed [15:0] x_q_3;
  reg signed [15:0] p1_i_3;
  reg signed [15:0] p1_q_3;
  reg signed [15:0] p2_i_3;
  reg signed [15:0] p2_q_3;
  reg signed [15:0] p3_i_3;
  reg signed [15:0] p3_q_3;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
    carries_3 <= carries_2;
    first_3 <= first_2;
    current_3 <= current_2 & ~clear;
    x_i_3 <= x_i_2;
    x_q_3 <= x_q_2;
    p1_i_3 <= p1_i_2;
    p1_q_3 <= p1_q_2;
    p2_i_3 <= x_mu2_i[27:12];
    p2_q_3 <= x_mu2_q[27:12];
    p3_i_3 <= x_mu3_i[27:12];
    p3_q_3 <= x_mu3_q[27:12];
  end

  // --------------------------------------------------------------------------
  // Edge 6: branch sums, six times the B-spline pieces
  // --------------------------------------------------------------------------

  wire signed [19:0] x_i_wide = x_i_3;
  wire signed [19:0] x_q_wide = x_q_3;
  wire signed [19:0] p1_i_wide = p1_i_3;
  wire signed [19:0] p1_q_wide = p1_q_3;
  wire signed [19:0] p2_i_wide = p2_i_3;
  wire signed [19:0] p2_q_wide = p2_q_3;
  wire signed [19:0] p3_i_wide = p3_i_3;
  wire signed [19:0] p3_q_wide = p3_q_3;

  // shared terms: b0 = (x - p3) + 3 (p2 - p1), b1 = 4x + 3 (p3 - 2 p2),
  // b2 = x + 3 (p1 + p2 - p3)
  wire signed [19:0] rise_i = p2_i_wide - p1_i_wide;
  wire signed [19:0] rise_q = p2_q_wide - p1_q_wide;
  wire signed [19:0] bend_i = p3_i_wide - (p2_i_wide <<< 1);
  wire signed [19:0] bend_q = p3_q_wide - (p2_q_wide <<< 1);
  wire signed [19:0] spread_i = p1_i_wide + p2_i_wide - p3_i_wide;
  wire signed [19:0] spread_q = p1_q_wide + p2_q_wide - p3_q_wide;

  reg               valid_4;
  reg        [1:0]  carries_4;
  reg               first_4;
  reg               current_4;
  reg signed [19:0] branch_i [0:3];
  reg signed [19:0] branch_q [0:3];

  always @(posedge clk_q) begin
    if (reset_q)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
    carries_4 <= carries_3;
    first_4 <= first_3;
    current_4 <= current_3 & ~clear;
    branch_i[0] <= x_i_wide - p3_i_wide + rise_i + (rise_i <<< 1);
    branch_q[0] <= x_q_wide - p3_q_wide + rise_q + (rise_q <<< 1);
    branch_i[1] <= (x_i_wide <<< 2) + bend_i + (bend_i <<< 1);
    branch_q[1] <= (x_q_wide <<< 2) + bend_q + (bend_q <<< 1);
    branch_i[2] <= x_i_wide + spread_i + (spread_i <<< 1);
    branch_q[2] <= x_q_wide + spread_q + (spread_q <<< 1);
    branch_i[3] <= p3_i_wide;
    branch_q[3] <= p3_q_wide;
  end

  // --------------------------------------------------------------------------
  // Edge 7: accumulator bank and output register
  // --------------------------------------------------------------------------

  // bank[j] collects output m0 - 1 + j of the latest input's interval m0
  reg signed [20:0] bank_i [0:3];
  reg signed [20:0] bank_q [0:3];

  wire signed [20:0] branch_wide_i [0:3];
  wire signed [20:0] branch_wide_q [0:3];

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : widen
      assign branch_wide_i[lane] = branch_i[lane];
      assign branch_wide_q[lane] = branch_q[lane];
    end
  endgenerate

  wire bank_clock;

  dfe_clock_gate u_bank_gate (
    .clock       (clk_q),
    .enable      (valid_4 | reset_q),
    .test_enable (scan_en),
    .gated_clock (bank_clock)
  );

  always @(posedge bank_clock) begin
    if (reset_q) begin
      bank_i[0] <= 21'sd0;
      bank_i[1] <= 21'sd0;
      bank_i[2] <= 21'sd0;
      bank_i[3] <= 21'sd0;
      bank_q[0] <= 21'sd0;
      bank_q[1] <= 21'sd0;
      bank_q[2] <= 21'sd0;
      bank_q[3] <= 21'sd0;
    end else begin
      case (carries_4)
        2'd0: begin
          bank_i[0] <= bank_i[0] + branch_wide_i[0];
          bank_i[1] <= bank_i[1] + branch_wide_i[1];
          bank_i[2] <= bank_i[2] + branch_wide_i[2];
          bank_i[3] <= bank_i[3] + branch_wide_i[3];
          bank_q[0] <= bank_q[0] + branch_wide_q[0];
          bank_q[1] <= bank_q[1] + branch_wide_q[1];
          bank_q[2] <= bank_q[2] + branch_wide_q[2];
          bank_q[3] <= bank_q[3] + branch_wide_q[3];
        end
        2'd1: begin
          bank_i[0] <= bank_i[1] + branch_wide_i[0];
          bank_i[1] <= bank_i[2] + branch_wide_i[1];
          bank_i[2] <= bank_i[3] + branch_wide_i[2];
          bank_i[3] <= branch_wide_i[3];
          bank_q[0] <= bank_q[1] + branch_wide_q[0];
          bank_q[1] <= bank_q[2] + branch_wide_q[1];
          bank_q[2] <= bank_q[3] + branch_wide_q[2];
          bank_q[3] <= branch_wide_q[3];
        end
        default: begin
          bank_i[0] <= bank_i[2] + branch_wide_i[0];
          bank_i[1] <= bank_i[3] + branch_wide_i[1];
          bank_i[2] <= branch_wide_i[2];
          bank_i[3] <= branch_wide_i[3];
          bank_q[0] <= bank_q[2] + branch_wide_q[0];
          bank_q[1] <= bank_q[3] + branch_wide_q[1];
          bank_q[2] <= branch_wide_q[2];
          bank_q[3] <= branch_wide_q[3];
        end
      endcase
    end
  end

  always @(posedge clk_q) begin
    if (reset_q) begin
      out_valid <= 1'b0;
      out_double <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= valid_4 & (carries_4 != 2'd0);
      out_double <= valid_4 & (carries_4 == 2'd2);
      out_first <= valid_4 & first_4;
    end
    if (clear)
      out_current <= 1'b0;
    else if (valid_4 & first_4)
      out_current <= current_4;
    if (valid_4 & (carries_4 != 2'd0)) begin
      out_first_i <= bank_i[0][19:3];
      out_first_q <= bank_q[0][19:3];
    end
    if (valid_4 & (carries_4 == 2'd2)) begin
      out_second_i <= bank_i[1][19:3];
      out_second_q <= bank_q[1][19:3];
    end
  end

  // --------------------------------------------------------------------------
  // Loop bound
  // --------------------------------------------------------------------------

  // An input and every correction that it carries were captured by edge 2
  // of the loop budget (edge 1 is the top's tc_ register), so its
  // accumulator edge is edge 3. Each input carries the time of that edge,
  // and the bank update that it reaches must come no later than edge 7.
  reg [7:0] time_now;
  reg [7:0] time_1;
  reg [7:0] time_2;
  reg [7:0] time_3;
  reg [7:0] time_4;

  wire [7:0] loop_edges = time_now - time_4 + 8'd3;

  // The bound is judged only after a reset has acted, since the time stamps
  // hold random values before it.
  reg        armed = 1'b0;

  always @(posedge clk_q) begin
    armed    <= armed | reset_q;
    time_now <= reset_q ? 8'd0 : time_now + 8'd1;
    if (in_valid)
      time_1 <= time_now;
    if (valid_1)
      time_2 <= time_1;
    if (valid_2)
      time_3 <= time_2;
    if (valid_3)
      time_4 <= time_3;
    if (armed & ~reset_q & valid_4)
      assert (loop_edges <= 8'd7);
  end

endmodule
