// ----------------------------------------------------------------------------
// dfe_shaping_fir.v  Programmable symmetric shaping FIR, decimate by 2
// ----------------------------------------------------------------------------

`include "dfe_params.vh"

module dfe_shaping_fir (
  input                    clk_q,
  input                    reset_q,
  input                    scan_en,

  input                    in_valid,
  input                    in_first,
  input                    in_current,
  input      signed [16:0] in_i,
  input      signed [16:0] in_q,
  input                    burst_start,

  input                    coef_write,
  input             [3:0]  coef_index,
  input             [31:0] coef_data,
  input                    coef_commit,

  output reg               out_valid,
  output reg               out_first,
  output reg               out_current,
  output reg signed [16:0] out_i,
  output reg signed [16:0] out_q
);

  localparam TAPS  = `SHAPING_TAPS;
  localparam HALF  = TAPS / 2;
  localparam WORDS = (HALF + 1) / 2;
  localparam LINE  = TAPS + 2;

  // --------------------------------------------------------------------------
  // Delay line
  // --------------------------------------------------------------------------

  // Two entries beyond the filter length act as the input FIFO: a sample
  // shifts in as it arrives, and the read indices of a running output move
  // with it, so no arrival waits for the multiply lanes.
  wire line_clock;

  dfe_clock_gate u_line_gate (
    .clock       (clk_q),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clock (line_clock)
  );

  reg signed [16:0] line_i [0:LINE-1];
  reg signed [16:0] line_q [0:LINE-1];

  integer position;

  always @(posedge line_clock) begin
    line_i[0] <= in_i;
    line_q[0] <= in_q;
    for (position = 1; position < LINE; position = position + 1) begin
      line_i[position] <= line_i[position - 1];
      line_q[position] <= line_q[position - 1];
    end
  end

  // samples held since reset; older entries read as zero
  reg [5:0] fill;
  reg       phase;
  reg       pair_first;
  reg       pair_current;

  wire input_phase = in_first ? 1'b0 : phase;

  // every burst start clears the current bits
  wire clear = reset_q | burst_start;

  always @(posedge clk_q) begin
    if (reset_q) begin
      fill <= 6'd0;
      phase <= 1'b0;
    end else if (in_valid) begin
      if (fill != LINE)
        fill <= fill + 6'd1;
      phase <= ~input_phase;
    end
    if (in_valid & ~input_phase)
      pair_first <= in_first;
    if (clear)
      pair_current <= 1'b0;
    else if (in_valid & ~input_phase)
      pair_current <= in_current;
  end

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  reg               busy;
  reg [4:0]         index;
  reg               commit_pending;
  wire              last_issue = busy & (index == HALF - 1);
  wire              boundary = ~busy | last_issue;
  wire              commit = commit_pending & boundary;

  wire [32*WORDS-1:0] shadow;
  reg signed [15:0]   active [0:HALF-1];

  genvar word;
  generate
    for (word = 0; word < WORDS; word = word + 1) begin : shadow_word
      wire       word_clock;
      reg [31:0] pair;

      dfe_clock_gate u_gate (
        .clock       (clk_q),
        .enable      (coef_write & (coef_index == word)),
        .test_enable (scan_en),
        .gated_clock (word_clock)
      );

      always @(posedge word_clock)
        pair <= coef_data;

      assign shadow[32*word +: 32] = pair;
    end
  endgenerate

  wire active_clock;

  dfe_clock_gate u_active_gate (
    .clock       (clk_q),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clock (active_clock)
  );

  integer coefficient;

  always @(posedge active_clock) begin
    for (coefficient = 0; coefficient < HALF; coefficient = coefficient + 1)
      active[coefficient] <= shadow[16*coefficient +: 16];
  end

  // A commit that was taken is kept through a reset, which clears busy, so
  // the set becomes active at once. The flag is known from the reset's
  // second edge, when boundary is high and coef_commit is low.
  always @(posedge clk_q) begin
    if (coef_commit)
      commit_pending <= 1'b1;
    else if (boundary)
      commit_pending <= 1'b0;
  end

  // --------------------------------------------------------------------------
  // Send one coefficient pair per edge
  // --------------------------------------------------------------------------

  // newer reads x[n-k] and older x[n-TAPS+1+k], both one place further on
  // for each sample that arrived since the output started
  reg [5:0] newer;
  reg [5:0] older;
  reg       issue_first;
  reg       issue_current;

  wire start = in_valid & input_phase & boundary;
  wire [5:0] moved = in_valid ? 6'd1 : 6'd0;

  always @(posedge clk_q) begin
    if (reset_q) begin
      busy <= 1'b0;
      index <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      index <= 5'd0;
    end else if (busy) begin
      busy <= ~last_issue;
      index <= last_issue ? 5'd0 : index + 5'd1;
    end
    if (start) begin
      newer <= 6'd0;
      older <= TAPS - 1;
      issue_first <= pair_first;
    end else if (busy) begin
      newer <= newer + 6'd1 + moved;
      older <= older - 6'd1 + moved;
    end
    if (clear)
      issue_current <= 1'b0;
    else if (start)
      issue_current <= pair_current;
  end

  reg signed [16:0] newer_i;
  reg signed [16:0] newer_q;
  reg signed [16:0] older_i;
  reg signed [16:0] older_q;

  integer tap;

  always @(*) begin
    newer_i = 17'sd0;
    newer_q = 17'sd0;
    older_i = 17'sd0;
    older_q = 17'sd0;
    for (tap = 0; tap <= HALF + 1; tap = tap + 1) begin
      if ((newer == tap) & (fill > tap)) begin
        newer_i = line_i[tap];
        newer_q = line_q[tap];
      end
    end
    for (tap = HALF; tap < LINE; tap = tap + 1) begin
      if ((older == tap) & (fill > tap)) begin
        older_i = line_i[tap];
        older_q = line_q[tap];
      end
    end
  end

  reg               valid_1;
  reg               last_1;
  reg               first_tap_1;
  reg               tag_1;
  reg               current_1;
  reg signed [17:0] pair_i_1;
  reg signed [17:0] pair_q_1;
  reg signed [15:0] coefficient_1;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_1 <= 1'b0;
    else
      valid_1 <= busy;
    last_1 <= last_issue;
    first_tap_1 <= (index == 5'd0);
    tag_1 <= issue_first;
    current_1 <= issue_current & ~clear;
    pair_i_1 <= newer_i + older_i;
    pair_q_1 <= newer_q + older_q;
    coefficient_1 <= active[index];
  end

  // --------------------------------------------------------------------------
  // Multiply, separate I and Q lanes
  // --------------------------------------------------------------------------

  reg               valid_2;
  reg               last_2;
  reg               first_tap_2;
  reg               tag_2;
  reg               current_2;
  reg signed [33:0] product_i_2;
  reg signed [33:0] product_q_2;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    last_2 <= last_1;
    first_tap_2 <= first_tap_1;
    tag_2 <= tag_1;
    current_2 <= current_1 & ~clear;
    product_i_2 <= pair_i_1 * coefficient_1;
    product_q_2 <= pair_q_1 * coefficient_1;
  end

  // --------------------------------------------------------------------------
  // Accumulate
  // --------------------------------------------------------------------------

  reg               valid_3;
  reg               last_3;
  reg               tag_3;
  reg               current_3;
  reg signed [38:0] accumulator_i;
  reg signed [38:0] accumulator_q;

  // the rounding constant seeds the first pair
  wire signed [38:0] base_i = first_tap_2 ? 39'sd16384 : accumulator_i;
  wire signed [38:0] base_q = first_tap_2 ? 39'sd16384 : accumulator_q;

  always @(posedge clk_q) begin
    if (reset_q)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
    last_3 <= last_2;
    tag_3 <= tag_2;
    current_3 <= current_2 & ~clear;
    if (valid_2) begin
      accumulator_i <= base_i + product_i_2;
      accumulator_q <= base_q + product_q_2;
    end
  end

  // --------------------------------------------------------------------------
  // Round, saturate, output register
  // --------------------------------------------------------------------------

  wire signed [23:0] scaled_i = accumulator_i[38:15];
  wire signed [23:0] scaled_q = accumulator_q[38:15];

  always @(posedge clk_q) begin
    if (reset_q)
      out_valid <= 1'b0;
    else
      out_valid <= valid_3 & last_3;
    if (valid_3 & last_3) begin
      out_i <= (scaled_i > 24'sd65535) ? 17'sd65535 : (scaled_i < -24'sd65536) ? -17'sd65536 : scaled_i[16:0];
      out_q <= (scaled_q > 24'sd65535) ? 17'sd65535 : (scaled_q < -24'sd65536) ? -17'sd65536 : scaled_q[16:0];
      out_first <= tag_3;
    end
    if (clear)
      out_current <= 1'b0;
    else if (valid_3 & last_3)
      out_current <= current_3;
  end

endmodule
