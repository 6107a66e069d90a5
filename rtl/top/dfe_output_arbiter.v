// ----------------------------------------------------------------------------
// dfe_output_arbiter.v  Output FIFOs and round-robin demodulator stream
// ----------------------------------------------------------------------------
module dfe_output_arbiter (
  input              clk_q,
  input              test_enable,
  input              reset,
  input      [7:0]   channel_hold,
  input      [7:0]   burst_start,
  input      [7:0]   out_valid,
  input      [511:0] out_data,
  input      [7:0]   out_sob,
  input      [7:0]   out_eob,
  input              dm_ready,
  output reg [63:0]  dm_data,
  output reg         dm_valid,
  output reg         dm_sob,
  output reg         dm_eob,
  output reg         dm_abort,
  output reg [2:0]   dm_chan,
  output     [7:0]   first_beat_sent,
  output     [7:0]   dropped
);

  genvar g;
  integer k;
  integer i;

  // --------------------------------------------------------------------------
  // Capture registers
  // --------------------------------------------------------------------------

  reg [7:0]   capture_valid;
  reg [511:0] capture_data;
  reg [7:0]   capture_sob;
  reg [7:0]   capture_eob;

  // The first cycle after the block reset still holds a capture from before
  // the partitions were reset, so it is ignored.
  reg startup;

  always @(posedge clk_q) begin
    startup <= reset;
  end

  always @(posedge clk_q) begin
    capture_valid <= out_valid;
    capture_data  <= out_data;
    capture_sob   <= out_sob;
    capture_eob   <= out_eob;
  end

  // --------------------------------------------------------------------------
  // FIFOs and burst state
  // --------------------------------------------------------------------------

  wire [65:0] head  [0:7];
  wire [2:0]  count [0:7];
  wire [7:0]  head_current;
  wire [7:0]  push;
  wire [7:0]  pop;
  wire [7:0]  accept;

  reg [7:0] discarding;
  reg [7:0] open_queue;
  reg [7:0] open_selected;
  reg [7:0] closing_pending;

  generate
    for (g = 0; g < 8; g = g + 1) begin : channel
      wire full = (count[g] == 3'd4);

      assign accept[g]  = capture_valid[g] & ~channel_hold[g] & ~startup;
      assign push[g]    = accept[g] & ~closing_pending[g] & ~(discarding[g] & ~capture_sob[g]) & ~full;
      assign dropped[g] = accept[g] & ~push[g];

      // The partition takes BURST_START at q-edge T + 3 of a start in cycle
      // T, so a beat captured up to cycle T + 4 belongs to the earlier burst.
      reg [3:0] started;

      always @(posedge clk_q) begin
        if (reset)
          started <= 4'd0;
        else
          started <= {started[2:0], burst_start[g]};
      end

      wire current = ~burst_start[g] & (started == 4'd0);

      dfe_beat_fifo u_fifo (
        .clk_q        (clk_q),
        .test_enable  (test_enable),
        .clear        (reset | channel_hold[g]),
        .push         (push[g]),
        .push_beat    ({capture_sob[g], capture_eob[g], capture_data[64*g+63:64*g]}),
        .push_current (current),
        .burst_start  (burst_start[g]),
        .pop          (pop[g]),
        .head         (head[g]),
        .head_current (head_current[g]),
        .count        (count[g])
      );
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Requests and round robin
  // --------------------------------------------------------------------------

  // A closing beat goes out for a burst cut by overflow or channel reset once
  // the queued beats are gone, and for a burst cut by the next burst start
  // just before that burst's first beat.

  reg [7:0] pending_close;
  reg [7:0] cut_close;
  reg [7:0] closing_now;
  reg [7:0] request;
  reg [2:0] last;
  reg [2:0] grant;
  reg       any;
  reg [2:0] candidate;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      pending_close[k] = closing_pending[k] & ((count[k] == 3'd0) | channel_hold[k]);
      cut_close[k]     = (count[k] != 3'd0) & ~channel_hold[k] & head[k][65] & open_selected[k];
      closing_now[k]   = pending_close[k] | cut_close[k];
      request[k]     = closing_now[k] | ((count[k] != 3'd0) & ~channel_hold[k]);
    end
    any   = 1'b0;
    grant = 3'd0;
    for (i = 8; i >= 1; i = i - 1) begin
      candidate = last + i[2:0];
      if (request[candidate]) begin
        any   = 1'b1;
        grant = candidate;
      end
    end
  end

  wire        load          = ~dm_valid | dm_ready;
  wire        take          = load & any;
  wire        grant_closing = closing_now[grant];
  wire [65:0] grant_beat    = head[grant];

  // Only a first beat of the channel's latest burst enables its corrections.
  reg dm_current;

  always @(posedge clk_q) begin
    if (reset)
      dm_current <= 1'b0;
    else if (take)
      dm_current <= ~grant_closing & head_current[grant] & ~burst_start[grant] & ~channel_hold[grant];
    else
      dm_current <= dm_current & ~burst_start[dm_chan] & ~channel_hold[dm_chan];
  end

  generate
    for (g = 0; g < 8; g = g + 1) begin : serve
      assign pop[g]             = take & (grant == g) & ~closing_now[g];
      assign first_beat_sent[g] = dm_valid & dm_ready & dm_sob & dm_current & (dm_chan == g);
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always @(posedge clk_q) begin
    if (reset) begin
      dm_valid <= 1'b0;
      last     <= 3'd7;
    end
    else if (load) begin
      dm_valid <= any;
      if (any)
        last <= grant;
    end
  end

  wire beat_clock;

  dfe_clock_gate u_beat_gate (
    .clock       (clk_q),
    .enable      (take | reset),
    .test_enable (test_enable),
    .gated_clock (beat_clock)
  );

  always @(posedge beat_clock) begin
    if (reset) begin
      dm_chan  <= 3'd0;
      dm_data  <= 64'd0;
      dm_sob   <= 1'b0;
      dm_eob   <= 1'b0;
      dm_abort <= 1'b0;
    end
    else if (grant_closing) begin
      dm_chan  <= grant;
      dm_data  <= 64'd0;
      dm_sob   <= 1'b0;
      dm_eob   <= 1'b1;
      dm_abort <= 1'b1;
    end
    else begin
      dm_chan  <= grant;
      dm_data  <= grant_beat[63:0];
      dm_sob   <= grant_beat[65];
      dm_eob   <= grant_beat[64];
      dm_abort <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Burst state per channel
  // --------------------------------------------------------------------------

  reg [7:0] selected;
  reg [7:0] selected_eob;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      selected[k]     = take & (grant == k[2:0]);
      selected_eob[k] = selected[k] & (grant_closing | grant_beat[64]);
    end
  end

  always @(posedge clk_q) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (reset) begin
        discarding[k]      <= 1'b0;
        open_queue[k]      <= 1'b0;
        open_selected[k]   <= 1'b0;
        closing_pending[k] <= 1'b0;
      end
      else begin
        if (selected_eob[k])
          open_selected[k] <= 1'b0;
        else if (selected[k] & grant_beat[65])
          open_selected[k] <= 1'b1;

        if (channel_hold[k]) begin
          discarding[k]      <= 1'b0;
          open_queue[k]      <= 1'b0;
          closing_pending[k] <= open_selected[k] & ~selected_eob[k];
        end
        else begin
          if (push[k])
            discarding[k] <= 1'b0;
          else if (dropped[k])
            discarding[k] <= ~capture_eob[k];

          if (push[k] & capture_eob[k])
            open_queue[k] <= 1'b0;
          else if (push[k] & capture_sob[k])
            open_queue[k] <= 1'b1;
          else if (dropped[k])
            open_queue[k] <= 1'b0;

          if (selected[k] & pending_close[k])
            closing_pending[k] <= 1'b0;
          else if (dropped[k] & open_queue[k])
            closing_pending[k] <= 1'b1;
        end
      end
    end
  end

endmodule
