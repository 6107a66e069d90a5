// ----------------------------------------------------------------------------
// dfe_sample_spine.v  ADC sample spine to partitions and top
// ----------------------------------------------------------------------------
module dfe_sample_spine (
  input              clk_f,
  input      [13:0]  adc_data,
  input              adc_valid,
  input              adc_sync,
  input              block_hold,
  input      [7:0]   channel_reset,
  output             port_sync,
  output     [111:0] in_data,
  output     [7:0]   in_valid,
  output     [7:0]   in_sync,
  output     [7:0]   in_reset,
  output             top_sync,
  output             top_reset,
  output     [7:0]   top_channel_reset
);

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------

  reg [13:0] port_data_q;
  reg        port_valid_q;
  reg        port_sync_q;

  always @(posedge clk_f) begin
    port_data_q  <= adc_data;
    port_valid_q <= adc_valid;
    port_sync_q  <= adc_sync;
  end

  assign port_sync = port_sync_q;

  // Channel resets come from a clk_q register, so they are captured plainly
  // before any logic touches them.
  reg [7:0] channel_reset_capture;

  always @(posedge clk_f) begin
    channel_reset_capture <= channel_reset;
  end

  // --------------------------------------------------------------------------
  // Keep-out east stage
  // --------------------------------------------------------------------------

  reg [13:0] east_data;
  reg        east_valid;
  reg        east_sync;
  reg [7:0]  east_reset;
  reg        east_block;

  always @(posedge clk_f) begin
    east_data  <= port_data_q;
    east_valid <= port_valid_q;
    east_sync  <= port_sync_q;
    east_reset <= channel_reset_capture | {8{block_hold}};
    east_block <= block_hold;
  end

  // --------------------------------------------------------------------------
  // Column-pair stage
  // --------------------------------------------------------------------------

  // Pair p feeds columns 2p and 2p+1; column c feeds channels c and c+4.
  reg [13:0] pair_data  [0:1];
  reg        pair_valid [0:1];
  reg        pair_sync  [0:1];
  reg [3:0]  pair_reset [0:1];
  reg        pair_top_sync;
  reg        pair_top_block;
  reg [7:0]  pair_top_reset;

  integer p;

  always @(posedge clk_f) begin
    for (p = 0; p < 2; p = p + 1) begin
      pair_data[p]  <= east_data;
      pair_valid[p] <= east_valid;
      pair_sync[p]  <= east_sync;
      pair_reset[p] <= {east_reset[2*p+5], east_reset[2*p+4], east_reset[2*p+1], east_reset[2*p]};
    end
    pair_top_sync  <= east_sync;
    pair_top_block <= east_block;
    pair_top_reset <= east_reset;
  end

  // --------------------------------------------------------------------------
  // Column stage
  // --------------------------------------------------------------------------

  reg [13:0] column_data  [0:3];
  reg        column_valid [0:3];
  reg        column_sync  [0:3];
  reg [1:0]  column_reset [0:3];
  reg        column_top_sync;
  reg        column_top_block;
  reg [7:0]  column_top_reset;

  integer c;

  always @(posedge clk_f) begin
    for (c = 0; c < 4; c = c + 1) begin
      column_data[c]  <= pair_data[c/2];
      column_valid[c] <= pair_valid[c/2];
      column_sync[c]  <= pair_sync[c/2];
      column_reset[c] <= {pair_reset[c/2][2+c%2], pair_reset[c/2][c%2]};
    end
    column_top_sync  <= pair_top_sync;
    column_top_block <= pair_top_block;
    column_top_reset <= pair_top_reset;
  end

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : channel
      assign in_data[14*k+13:14*k] = column_data[k%4];
      assign in_valid[k]           = column_valid[k%4];
      assign in_sync[k]            = column_sync[k%4];
      assign in_reset[k]           = column_reset[k%4][k/4];
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Top's own stage at partition input depth
  // --------------------------------------------------------------------------

  reg       top_sync_q;
  reg       top_block_q;
  reg [7:0] top_reset_q;

  always @(posedge clk_f) begin
    top_sync_q  <= column_top_sync;
    top_block_q <= column_top_block;
    top_reset_q <= column_top_reset;
  end

  assign top_sync          = top_sync_q;
  assign top_reset         = top_block_q;
  assign top_channel_reset = top_reset_q;

endmodule
