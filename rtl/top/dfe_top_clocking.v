// ----------------------------------------------------------------------------
// dfe_top_clocking.v  Top divider, reset release and phase outputs
// ----------------------------------------------------------------------------
module dfe_top_clocking (
  input            clk_f,
  input            rst_n,
  input            scan_en,
  input            port_sync,
  input            top_sync,
  input            top_reset,
  input      [7:0] top_channel_reset,
  output           clk_q,
  output           block_hold,
  output reg       q_phase_north,
  output reg       q_phase_east,
  output reg       reset_q,
  output reg [7:0] channel_reset_q
);

  // --------------------------------------------------------------------------
  // Block reset and release count
  // --------------------------------------------------------------------------

  wire block_reset;

  dfe_reset_sync u_reset_sync (
    .clock   (clk_f),
    .reset_n (rst_n),
    .reset   (block_reset)
  );

  // Partitions stay in reset until the first sync after release has phased
  // every divider, because the dividers are never reset. The hold then runs
  // on until the count reaches 7, so a partition's in_reset register falls 7
  // edges after its in_sync register rises. Its release needs a clk_q edge of
  // the new phase inside the reset, which takes 4. Counts 4 to 7 give the same
  // release edge, and 7 also covers a sync pulse up to 4 cycles long.
  reg  [2:0] release_count;
  wire       phased   = |release_count;
  wire       released = &release_count;

  always @(posedge clk_f) begin
    if (block_reset)
      release_count <= 3'd0;
    else if ((phased | port_sync) & ~released)
      release_count <= release_count + 3'd1;
  end

  assign block_hold = ~released;

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  wire [1:0] phase;
  wire       clk_h_unused;

  dfe_divider u_divider (
    .clock       (clk_f),
    .test_enable (scan_en),
    .sync        (top_sync),
    .phase       (phase),
    .clk_h       (clk_h_unused),
    .clk_q       (clk_q)
  );

  // high in the clk_f cycle that ends at a clk_q edge
  wire quarter_next = (phase == 2'd2) & ~top_sync;

  // --------------------------------------------------------------------------
  // Phase outputs
  // --------------------------------------------------------------------------

  // The marks are not gated by the block reset, because the dividers are
  // never reset: a partner can align to them while the block is still held.
  always @(posedge clk_f) begin
    q_phase_north <= quarter_next;
    q_phase_east  <= quarter_next;
  end

  // --------------------------------------------------------------------------
  // Reset release
  // --------------------------------------------------------------------------

  // Same rule as the release inside each partition: assertion is immediate,
  // and the hold falls only where the phase becomes 3, so that the clk_q
  // capture drops at the same clk_q edge as in the partition.
  reg       block_hold_f;
  reg [7:0] channel_hold_f;

  always @(posedge clk_f) begin
    block_hold_f   <= top_reset | (block_hold_f & ~quarter_next);
    channel_hold_f <= top_channel_reset | (channel_hold_f & {8{~quarter_next}});
  end

  always @(posedge clk_q) begin
    reset_q         <= block_hold_f;
    channel_reset_q <= channel_hold_f;
  end

endmodule
