// ----------------------------------------------------------------------------
// dfe_halfband.v  Fixed halfband decimator with two-entry input FIFO
// ----------------------------------------------------------------------------

`include "dfe_filter_constants.vh"

module dfe_halfband (
  input                    clk_q,
  input                    reset_q,
  input                    scan_en,

  input                    in_valid,
  input                    in_double,
  input                    in_first,
  input                    in_current,
  input      signed [16:0] in_first_i,
  input      signed [16:0] in_first_q,
  input      signed [16:0] in_second_i,
  input      signed [16:0] in_second_q,
  input                    burst_start,

  output reg               out_valid,
  output reg               out_first,
  output reg               out_current,
  output reg signed [16:0] out_i,
  output reg signed [16:0] out_q
);

  // --------------------------------------------------------------------------
  // Input FIFO
  // --------------------------------------------------------------------------

  // entry = {first, I, Q} with its current bit apart; a push into a full
  // FIFO is dropped
  reg [34:0] entry_0;
  reg [34:0] entry_1;
  reg        current_0;
  reg        current_1;
  reg [1:0]  count;
  reg [1:0]  stage;

  localparam STAGE_IDLE = 2'd0;
  localparam STAGE_I    = 2'd1;
  localparam STAGE_Q    = 2'd2;

  // the I result is computed in the cycle after a pair completes, so the
  // delay line must hold still for that cycle
  wire pop = (count != 2'd0) & (stage != STAGE_I);

  wire [34:0] new_0 = {in_first, in_first_i, in_first_q};
  wire [34:0] new_1 = {1'b0, in_second_i, in_second_q};
  wire [34:0] kept = pop ? entry_1 : entry_0;
  wire [1:0]  remaining = count - {1'b0, pop};
  wire [1:0]  pushed = in_valid ? (in_double ? 2'd2 : 2'd1) : 2'd0;
  wire [2:0]  total = {1'b0, remaining} + {1'b0, pushed};

  // every burst start clears the current bits
  wire clear = reset_q | burst_start;

  always @(posedge clk_q) begin
    if (reset_q)
      count <= 2'd0;
    else
      count <= (total > 3'd2) ? 2'd2 : total[1:0];
    case (remaining)
      2'd0: begin
        entry_0 <= new_0;
        entry_1 <= new_1;
      end
      2'd1: begin
        entry_0 <= kept;
        entry_1 <= new_0;
      end
      default: begin
        entry_0 <= entry_0;
        entry_1 <= entry_1;
      end
    endcase
    if (clear) begin
      current_0 <= 1'b0;
      current_1 <= 1'b0;
    end else if (remaining == 2'd0) begin
      current_0 <= in_current;
      current_1 <= 1'b0;
    end else if (remaining == 2'd1) begin
      current_0 <= pop ? current_1 : current_0;
      current_1 <= in_current;
    end
  end

  // --------------------------------------------------------------------------
  // Delay line and pair phase
  // --------------------------------------------------------------------------

  reg signed [16:0] delay_i [0:6];
  reg signed [16:0] delay_q [0:6];
  reg        [6:0]  filled;
  reg               phase;
  reg               pair_first;
  reg               pair_current;
  reg               result_first;
  reg               result_current;

  wire        head_first = entry_0[34];
  wire        head_phase = head_first ? 1'b0 : phase;

  wire delay_clock;

  dfe_clock_gate u_delay_gate (
    .clock       (clk_q),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clock (delay_clock)
  );

  integer index;

  always @(posedge delay_clock) begin
    delay_i[0] <= entry_0[33:17];
    delay_q[0] <= entry_0[16:0];
    for (index = 1; index < 7; index = index + 1) begin
      delay_i[index] <= delay_i[index - 1];
      delay_q[index] <= delay_q[index - 1];
    end
  end

  always @(posedge clk_q) begin
    if (reset_q) begin
      filled <= 7'd0;
      phase <= 1'b0;
      stage <= STAGE_IDLE;
    end else begin
      if (pop)
        filled <= {filled[5:0], 1'b1};
      if (pop)
        phase <= ~head_phase;
      if (pop & head_phase)
        stage <= STAGE_I;
      else if (stage == STAGE_I)
        stage <= STAGE_Q;
      else
        stage <= STAGE_IDLE;
    end
    if (pop & ~head_phase)
      pair_first <= head_first;
    if (pop & head_phase)
      result_first <= pair_first;
    if (clear)
      pair_current <= 1'b0;
    else if (pop & ~head_phase)
      pair_current <= current_0;
    if (clear)
      result_current <= 1'b0;
    else if (pop & head_phase)
      result_current <= pair_current;
  end

  // --------------------------------------------------------------------------
  // Filter, I and Q in turn
  // --------------------------------------------------------------------------

  wire signed [16:0] tap [0:6];

  genvar position;
  generate
    for (position = 0; position < 7; position = position + 1) begin : gate
      assign tap[position] = ~filled[position] ? 17'sd0 : (stage == STAGE_Q) ? delay_q[position] : delay_i[position];
    end
  endgenerate

  // Constant products as shifted sums, so that synthesis never builds a
  // general multiplier for them.
  function signed [22:0] times;
    input signed [22:0] value;
    input integer       constant;
    integer             position;
    reg signed [22:0]   total;
    begin
      total = 23'sd0;
      for (position = 0; position < 8; position = position + 1) begin
        if (((constant < 0) ? -constant : constant) & (1 << position))
          total = total + (value <<< position);
      end
      times = (constant < 0) ? -total : total;
    end
  endfunction

  wire signed [22:0] inner_pair = tap[2] + tap[4];
  wire signed [22:0] outer_pair = tap[0] + tap[6];
  wire signed [22:0] centre_term = times(tap[3], `HALFBAND_CENTRE);
  wire signed [22:0] inner_term = times(inner_pair, `HALFBAND_INNER);
  wire signed [22:0] outer_term = times(outer_pair, `HALFBAND_OUTER);
  wire signed [22:0] filtered = centre_term + inner_term + outer_term + 23'sd16;
  wire signed [17:0] scaled = filtered[22:5];
  wire signed [16:0] limited = (scaled > 18'sd65535) ? 17'sd65535 : (scaled < -18'sd65536) ? -17'sd65536 : scaled[16:0];

  always @(posedge clk_q) begin
    if (reset_q)
      out_valid <= 1'b0;
    else
      out_valid <= (stage == STAGE_Q);
    if (stage == STAGE_I)
      out_i <= limited;
    if (stage == STAGE_Q) begin
      out_q <= limited;
      out_first <= result_first;
    end
    if (clear)
      out_current <= 1'b0;
    else if (stage == STAGE_Q)
      out_current <= result_current;
  end

endmodule
