// ----------------------------------------------------------------------------
// dfe_beat_fifo.v  Four-beat output FIFO of one channel
// ----------------------------------------------------------------------------
module dfe_beat_fifo (
  input         clk_q,
  input         test_enable,
  input         clear,
  input         push,
  input  [65:0] push_beat,
  input         push_current,
  input         burst_start,
  input         pop,
  output [65:0] head,
  output        head_current,
  output [2:0]  count
);

  wire [65:0] entry [0:3];
  wire [3:0]  entry_current;
  reg [1:0]  read_pointer;
  reg [1:0]  write_pointer;
  reg [2:0]  fill;

  // one clock gate per entry instead of a load mux on every bit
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

      reg [65:0] beat;

      always @(posedge slot_clock) begin
        beat <= push_beat;
      end

      // A burst start makes every held beat one of an earlier burst, so this
      // flag is cleared without a push and has no clock gate.
      reg current;

      always @(posedge clk_q) begin
        if (push & (write_pointer == g))
          current <= push_current;
        else if (burst_start)
          current <= 1'b0;
      end

      assign entry[g]         = beat;
      assign entry_current[g] = current;
    end
  endgenerate

  always @(posedge clk_q) begin
    if (clear) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      fill          <= 3'd0;
    end
    else begin
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      if (push)
        write_pointer <= write_pointer + 2'd1;
      fill <= fill + {2'd0, push} - {2'd0, pop};
    end
  end

  assign head         = entry[read_pointer];
  assign head_current = entry_current[read_pointer];
  assign count        = fill;

endmodule
