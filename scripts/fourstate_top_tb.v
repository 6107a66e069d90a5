// ----------------------------------------------------------------------------
// fourstate_top_tb.v  Four-state check of the block ports after reset
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module fourstate_top_tb;

  localparam integer WORD_DEPTH   = 1024;
  localparam integer REPORT_LIMIT = 10;

  reg         clk_f = 1'b0;
  reg         rst_n = 1'b0;
  reg  [13:0] adc_data = 14'd0;
  reg         adc_valid = 1'b1;
  reg         adc_sync = 1'b0;
  wire [63:0] dm_data;
  wire        dm_valid;
  wire        dm_sob;
  wire        dm_eob;
  wire        dm_abort;
  wire [2:0]  dm_chan;
  reg         dm_ready = 1'b1;
  reg  [15:0] tc_data = 16'd0;
  reg  [2:0]  tc_chan = 3'd0;
  reg         tc_valid = 1'b0;
  reg  [31:0] cfg_in_data = 32'd0;
  reg         cfg_in_valid = 1'b0;
  wire        cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire        cfg_out_valid;
  reg         cfg_out_ready = 1'b1;
  wire        q_phase_north;
  wire        q_phase_east;
  reg         scan_en = 1'b0;
  reg  [35:0] scan_in = 36'd0;
  wire [35:0] scan_out;

  alabaster_dfe dut (
    .clk_f         (clk_f),
    .rst_n         (rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .adc_sync      (adc_sync),
    .dm_data       (dm_data),
    .dm_valid      (dm_valid),
    .dm_sob        (dm_sob),
    .dm_eob        (dm_eob),
    .dm_abort      (dm_abort),
    .dm_chan       (dm_chan),
    .dm_ready      (dm_ready),
    .tc_data       (tc_data),
    .tc_chan       (tc_chan),
    .tc_valid      (tc_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .q_phase_north (q_phase_north),
    .q_phase_east  (q_phase_east),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #444 clk_f = ~clk_f;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  reg [63:0] words [0:WORD_DEPTH-1];
  integer    word_count;
  integer    cycles;
  integer    block_reset_at;
  integer    sync_delay;
  integer    second_sync_delay;
  integer    sync_width;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("words=%d", word_count))
      word_count = 0;
    if (!$value$plusargs("block_reset_at=%d", block_reset_at))
      block_reset_at = -1;
    if (!$value$plusargs("sync_delay=%d", sync_delay))
      sync_delay = 30;
    if (!$value$plusargs("second_sync_delay=%d", second_sync_delay))
      second_sync_delay = 30;
    if (!$value$plusargs("sync_width=%d", sync_width))
      sync_width = 1;
    if (word_count > 0)
      $readmemh("words.mem", words, 0, word_count - 1);
  end

  // --------------------------------------------------------------------------
  // Reset, sync and samples
  // --------------------------------------------------------------------------

  initial begin
    repeat (20) @(posedge clk_f);
    #100 rst_n = 1'b1;
    repeat (sync_delay) @(posedge clk_f);
    #100 adc_sync = 1'b1;
    repeat (sync_width) @(posedge clk_f);
    #100 adc_sync = 1'b0;
  end

  event start_block_reset;

  always @(start_block_reset) begin
    #100 rst_n = 1'b0;
    repeat (20) @(posedge clk_f);
    #100 rst_n = 1'b1;
    repeat (second_sync_delay) @(posedge clk_f);
    #100 adc_sync = 1'b1;
    @(posedge clk_f);
    #100 adc_sync = 1'b0;
  end

  // known pseudo-random samples
  reg [15:0] noise = 16'hACE1;

  always @(negedge clk_f) begin
    noise    = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    adc_data = noise[13:0];
  end

  // --------------------------------------------------------------------------
  // Edge bookkeeping
  // --------------------------------------------------------------------------

  integer edge_count = 0;
  integer sync_edge  = -1;
  integer first_sync = -1;

  always @(posedge clk_f) begin
    edge_count <= edge_count + 1;
    if (adc_sync) begin
      sync_edge <= edge_count;
      if (first_sync < 0)
        first_sync <= edge_count;
    end
  end

  // The block leaves reset at q-edge 0, 13 clk_f edges after the port
  // register captures the phasing adc_sync (S + 13).
  localparam integer RELEASE_EDGES = 13;

  reg     left_reset  = 1'b0;
  integer first_ready = -1;

  always @(posedge clk_f) begin
    #10;
    if (first_sync >= 0 && edge_count - 1 >= first_sync + RELEASE_EDGES)
      left_reset = 1'b1;
    if (left_reset && first_ready < 0 && cfg_in_ready === 1'b1)
      first_ready = edge_count - 1 - first_sync;
  end

  // --------------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------------

  wire [10:0] controls = {dm_valid, dm_sob, dm_eob, dm_abort, dm_chan, cfg_in_ready, cfg_out_valid,
                          q_phase_north, q_phase_east};

  integer unknown_controls   = 0;
  integer unknown_data_beats = 0;
  integer reports            = 0;

  // every clk_f cycle from the first release on, through later resets
  always @(negedge clk_f) begin
    if (left_reset && ^controls === 1'bx) begin
      unknown_controls = unknown_controls + 1;
      if (reports < REPORT_LIMIT) begin
        $display("unknown control at edge S + %0d: valid %b sob %b eob %b abort %b chan %b in_ready %b out_valid %b q_phase %b%b",
                 edge_count - first_sync, dm_valid, dm_sob, dm_eob, dm_abort, dm_chan, cfg_in_ready, cfg_out_valid,
                 q_phase_north, q_phase_east);
        reports = reports + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port traffic
  // --------------------------------------------------------------------------

  // Ports are driven one clk_f cycle after each clk_q edge and sampled in the
  // cycle that q_phase_north marks, the one that ends at the next edge.
  integer cycle      = -1;
  integer pointer    = 0;
  integer beats      = 0;
  integer sobs       = 0;
  integer aborts     = 0;
  integer responses  = 0;
  reg     edge_past  = 1'b0;

  always @(negedge clk_f) begin
    if (edge_past) begin
      edge_past     = 1'b0;
      cycle         = cycle + 1;
      cfg_in_valid  = (pointer < word_count) && (cycle >= words[pointer][63:32]);
      cfg_in_data   = (pointer < word_count) ? words[pointer][31:0] : 32'd0;
      cfg_out_ready = (cycle % 11) != 0;
      dm_ready      = (cycle % 97) > 20;
      tc_valid      = (cycle % 5) == 0;
      tc_chan       = cycle % 8;
      tc_data       = noise;
      if (cycle == block_reset_at)
        -> start_block_reset;
    end
    if (q_phase_north === 1'b1) begin
      edge_past = 1'b1;
      if (cfg_in_valid && cfg_in_ready === 1'b1)
        pointer = pointer + 1;
      if (cfg_out_valid === 1'b1 && cfg_out_ready)
        responses = responses + 1;
      if (dm_valid === 1'b1 && dm_ready) begin
        beats = beats + 1;
        if (dm_sob === 1'b1)
          sobs = sobs + 1;
        if (dm_abort === 1'b1)
          aborts = aborts + 1;
        if (^dm_data === 1'bx)
          unknown_data_beats = unknown_data_beats + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  integer failures;

  always @(negedge clk_f) begin
    if (cycle >= cycles) begin
      failures = unknown_controls + (first_ready < 0 ? 1 : 0);
      $display("first sync S = edge %0d, last sync edge %0d, cfg_in_ready first high at S + %0d",
               first_sync, sync_edge, first_ready);
      $display("traffic: words %0d/%0d, responses %0d, beats %0d, sob %0d, abort %0d, beats with unknown data %0d",
               pointer, word_count, responses, beats, sobs, aborts, unknown_data_beats);
      $display("unknown control cycles from S + %0d on: %0d", RELEASE_EDGES, unknown_controls);
      if (first_ready < 0)
        $display("cfg_in_ready never rose after the release");
      if (failures == 0)
        $display("FOURSTATE PASS");
      else
        $display("FOURSTATE FAIL");
      $finish;
    end
  end

  initial begin
    #200000000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
