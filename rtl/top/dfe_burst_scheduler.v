// ----------------------------------------------------------------------------
// dfe_burst_scheduler.v  Timestamp and per-channel burst queues
// ----------------------------------------------------------------------------
module dfe_burst_scheduler (
  input              clk_q,
  input              test_enable,
  input              reset,
  input      [7:0]   channel_hold,
  input      [7:0]   push,
  input      [31:0]  push_start,
  input      [7:0]   push_modem,
  input      [15:0]  push_length,
  output reg [31:0]  timestamp,
  output     [23:0]  count,
  output     [7:0]   start,
  output     [7:0]   late,
  output     [63:0]  start_modem,
  output     [127:0] start_length
);

  // --------------------------------------------------------------------------
  // Timestamp
  // --------------------------------------------------------------------------

  always @(posedge clk_q) begin
    if (reset)
      timestamp <= 32'd0;
    else
      timestamp <= timestamp + 32'd1;
  end

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : channel
      dfe_burst_queue u_queue (
        .clk_q       (clk_q),
        .test_enable (test_enable),
        .clear       (reset | channel_hold[k]),
        .now         (timestamp),
        .push        (push[k]),
        .push_start  (push_start),
        .push_modem  (push_modem),
        .push_length (push_length),
        .count       (count[3*k+2:3*k]),
        .start       (start[k]),
        .late        (late[k]),
        .head_modem  (start_modem[8*k+7:8*k]),
        .head_length (start_length[16*k+15:16*k])
      );
    end
  endgenerate

endmodule
