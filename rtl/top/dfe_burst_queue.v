// ----------------------------------------------------------------------------
// dfe_burst_queue.v  Four-entry burst queue of one channel
// ----------------------------------------------------------------------------
module dfe_burst_queue (
  input             clk_q,
  input             test_enable,
  input             clear,
  input      [31:0] now,
  input             push,
  input      [31:0] push_start,
  input      [7:0]  push_modem,
  input      [15:0] push_length,
  output     [2:0]  count,
  output            start,
  output            late,
  output     [7:0]  head_modem,
  output     [15:0] head_length
);

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  wire [31:0] entry_start  [0:3];
  wire [7:0]  entry_modem  [0:3];
  wire [15:0] entry_length [0:3];
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;
  reg [2:0]  fill;
  reg [1:0]  guard;

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : slot
      wire slot_clock;

      dfe_clock_gate u_gate (
        .clock       (clk_q),
        .enable      (push & (write_pointer == g)),
        .test_enable (test_enable),
        .gated_clock (slot_clock)
      );

      reg [31:0] start_time;
      reg [7:0]  modem;
      reg [15:0] length;

      always @(posedge slot_clock) begin
        start_time <= push_start;
        modem      <= push_modem;
        length     <= push_length;
      end

      assign entry_start[g]  = start_time;
      assign entry_modem[g]  = modem;
      assign entry_length[g] = length;
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Head compare
  // --------------------------------------------------------------------------

  wire [31:0] head_start = entry_start[read_pointer];
  wire [31:0] difference = head_start - now;
  wire        passed     = difference[31];
  wire        examine    = (fill != 3'd0) & (guard == 2'd0) & ~clear;

  assign start       = examine & (head_start == now);
  assign late        = examine & passed;
  assign head_modem  = entry_modem[read_pointer];
  assign head_length = entry_length[read_pointer];
  assign count       = fill;

  wire pop = start | late;

  // A start blocks the head for three cycles, which keeps each burst start's
  // two ctl_ writes apart from the next and leaves room for register writes.
  always @(posedge clk_q) begin
    if (clear) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      fill          <= 3'd0;
      guard         <= 2'd0;
    end
    else begin
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      fill <= fill + {2'd0, push} - {2'd0, pop};
      if (start)
        guard <= 2'd3;
      else if (guard != 2'd0)
        guard <= guard - 2'd1;
    end
  end

endmodule
