// ----------------------------------------------------------------------------
// top_unit_tb.sv  Unit bench of the top against its cycle model
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module top_unit_tb;

  localparam integer MAX_CYCLES = 8192;
  localparam integer MAX_WORDS  = 4096;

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
  reg         dm_ready = 1'b0;
  reg  [15:0] tc_data = 16'd0;
  reg  [2:0]  tc_chan = 3'd0;
  reg         tc_valid = 1'b0;
  reg  [31:0] cfg_in_data = 32'd0;
  reg         cfg_in_valid = 1'b0;
  wire        cfg_in_ready;
  wire [31:0] cfg_out_data;
  wire        cfg_out_valid;
  reg         cfg_out_ready = 1'b0;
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
  // Bench state
  // --------------------------------------------------------------------------

  reg [63:0] stimulus [0:MAX_CYCLES-1];
  reg [63:0] words    [0:MAX_WORDS-1];
  integer    cycles;
  integer    word_count;
  integer    reset_at;
  integer    pointer;
  integer    log;
  integer    t;
  integer    k;
  integer    epoch_base;
  reg        resetting;
  integer    edge_count;
  integer    sync_edge;
  integer    clock_edge;
  reg        predicted;
  integer    first_q_edge;
  integer    phase_errors;
  integer    unknown_outputs;
  integer    reset_mismatches;
  integer    release_edge;
  integer    in_reset_edge;
  reg        released;
  reg        reset_previous;
  reg        in_reset_previous;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("words=%d", word_count))
      word_count = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    $readmemh("stimulus.mem", stimulus);
    if (word_count > 0)
      $readmemh("words.mem", words);
    log               = $fopen("rtl.log", "w");
    pointer           = 0;
    epoch_base        = 0;
    resetting         = 1'b0;
    edge_count        = 0;
    sync_edge         = -1;
    first_q_edge      = -1;
    phase_errors      = 0;
    unknown_outputs   = 0;
    reset_mismatches  = 0;
    release_edge      = -2;
    in_reset_edge     = -2;
    released          = 1'b0;
    reset_previous    = 1'bx;
    in_reset_previous = 1'bx;
  end

  // --------------------------------------------------------------------------
  // Reset and sync
  // --------------------------------------------------------------------------

  initial begin
    repeat (20) @(posedge clk_f);
    #100 rst_n = 1'b1;
    repeat (30) @(posedge clk_f);
    #100 adc_sync = 1'b1;
    @(posedge clk_f);
    #100 adc_sync = 1'b0;
  end

  // block reset in mid-traffic, then a new sync
  event start_reset;

  always @(start_reset) begin
    #1 rst_n = 1'b0;
    repeat (20) @(posedge clk_f);
    #100 rst_n = 1'b1;
    repeat (30) @(posedge clk_f);
    #100 adc_sync = 1'b1;
    @(posedge clk_f);
    #100 adc_sync = 1'b0;
    epoch_base = reset_at + 1;
    wait (dut.reset === 1'b0);
    resetting = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Clock phase
  // --------------------------------------------------------------------------

  // Ports are sampled and driven at clk_f falling edges, where every signal is
  // settled, so the log does not depend on the simulator's event order. The
  // bench keeps the clk_q phase itself: after a sync captured at the port on
  // edge s, the clk_q edges are s + 9 + 4n.
  always @(posedge clk_f) begin
    edge_count <= edge_count + 1;
    if (adc_sync)
      sync_edge <= edge_count;
  end

  wire quarter_last  = (sync_edge >= 0) && (edge_count >= sync_edge + 9) && ((edge_count - sync_edge - 9) % 4 == 0);
  wire quarter_first = (sync_edge >= 0) && (edge_count >= sync_edge + 10) && ((edge_count - sync_edge - 10) % 4 == 0);

  // the predicted edges against the divided clock itself
  always @(posedge clk_f) begin
    #10;
    clock_edge = edge_count - 1;
    predicted  = (sync_edge >= 0) && (clock_edge >= sync_edge + 9) && ((clock_edge - sync_edge - 9) % 4 == 0);
    // edges of the old phase may still come up to 5 edges after a sync
    if (sync_edge >= 0 && clock_edge > sync_edge + 5 && (dut.clk_q === 1'b1) !== predicted)
      phase_errors = phase_errors + 1;
    if (sync_edge >= 0 && clock_edge > sync_edge + 5 && clock_edge <= sync_edge + 9 && dut.clk_q === 1'b1)
      first_q_edge = clock_edge - sync_edge;
  end

  // edges of the block release after each phasing sync, -1 if they differ
  // (the top's stage at partition depth stands for the in_reset registers)
  integer release_offset;

  always @(posedge clk_f) begin
    #10;
    release_offset = edge_count - 1 - sync_edge;
    if (sync_edge >= 0 && in_reset_previous === 1'b1 && dut.u_clocking.top_reset === 1'b0)
      in_reset_edge = (in_reset_edge == -2 || in_reset_edge == release_offset) ? release_offset : -1;
    if (sync_edge >= 0 && reset_previous === 1'b1 && dut.reset === 1'b0) begin
      release_edge = (release_edge == -2 || release_edge == release_offset) ? release_offset : -1;
      released     = 1'b1;
    end
    in_reset_previous = dut.u_clocking.top_reset;
    reset_previous    = dut.reset;
  end

  // q_phase_* high exactly in the clk_f cycles that end at a clk_q edge, also
  // while the block is held; marks of the old phase may come up to 5 edges
  // after a sync
  always @(negedge clk_f) begin
    if (sync_edge >= 0 && edge_count > sync_edge + 5) begin
      if (q_phase_north !== quarter_last || q_phase_east !== quarter_last)
        phase_errors = phase_errors + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Partition reset copies
  // --------------------------------------------------------------------------

  wire [7:0] partition_reset_q = {dut.u_channel_7.reset_q, dut.u_channel_6.reset_q, dut.u_channel_5.reset_q,
                                  dut.u_channel_4.reset_q, dut.u_channel_3.reset_q, dut.u_channel_2.reset_q,
                                  dut.u_channel_1.reset_q, dut.u_channel_0.reset_q};

  wire [7:0] partition_request = {dut.u_channel_7.reset_request, dut.u_channel_6.reset_request,
                                  dut.u_channel_5.reset_request, dut.u_channel_4.reset_request,
                                  dut.u_channel_3.reset_request, dut.u_channel_2.reset_request,
                                  dut.u_channel_1.reset_request, dut.u_channel_0.reset_request};

  // From the first release on, every partition's reset_q is known and equal
  // to the top's copy, and its in_reset register equals the top's stage at
  // the same depth.
  always @(negedge clk_f) begin
    for (k = 0; k < 8; k = k + 1) begin
      if (released && dut.u_clocking.channel_reset_q[k] !== partition_reset_q[k])
        reset_mismatches = reset_mismatches + 1;
      if (released && dut.u_clocking.top_channel_reset[k] !== partition_request[k])
        reset_mismatches = reset_mismatches + 1;
    end
  end

  // --------------------------------------------------------------------------
  // Transfer log
  // --------------------------------------------------------------------------

  // transfers of the cycle that the next clk_q edge ends
  always @(negedge clk_f) begin
    if (quarter_last && dut.reset === 1'b0 && !resetting) begin
      t = epoch_base + dut.timestamp;
      if (^{cfg_in_ready, cfg_out_valid, cfg_out_data, dm_valid, dm_sob, dm_eob, dm_abort, dm_chan, dm_data,
            q_phase_north, q_phase_east, scan_out} === 1'bx)
        unknown_outputs = unknown_outputs + 1;
      if (cfg_in_valid && cfg_in_ready)
        $fwrite(log, "cfgin %0d %08x\n", t, cfg_in_data);
      if (cfg_out_valid && cfg_out_ready)
        $fwrite(log, "cfgout %0d %08x\n", t, cfg_out_data);
      if (dm_valid && dm_ready)
        $fwrite(log, "dm %0d %0d %0d %0d %0d %016x\n", t, dm_chan, dm_sob, dm_eob, dm_abort, dm_data);
      for (k = 0; k < 8; k = k + 1) begin
        if (dut.u_memory.ctl_valid[k])
          $fwrite(log, "ctl %0d %0d %02x %08x\n", t, k, dut.u_memory.ctl_addr[6*k +: 6], dut.u_memory.ctl_data[32*k +: 32]);
        if (dut.u_router.correction_valid[k])
          $fwrite(log, "tc %0d %0d %04x\n", t, k, dut.u_router.correction_data);
      end
      if (cfg_in_valid && cfg_in_ready)
        pointer = pointer + 1;
      if (t == reset_at) begin
        resetting = 1'b1;
        $fwrite(log, "reset %0d\n", reset_at);
        -> start_reset;
      end
      if (t + 1 >= cycles) begin
        $fwrite(log, "end %0d first_q_edge %0d phase_errors %0d unknown_outputs %0d reset_mismatches %0d in_reset_edge %0d release_edge %0d\n",
                t, first_q_edge, phase_errors, unknown_outputs, reset_mismatches, in_reset_edge, release_edge);
        $fclose(log);
        $finish;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // inputs of the cycle that the last clk_q edge started
  always @(negedge clk_f) begin
    if (quarter_first && dut.reset === 1'b0 && !resetting) begin
      t             = epoch_base + dut.timestamp;
      cfg_in_valid  = stimulus[t][0] && (pointer < word_count) && (t >= words[pointer][63:32]);
      cfg_in_data   = (pointer < word_count) ? words[pointer][31:0] : 32'd0;
      cfg_out_ready = stimulus[t][1];
      dm_ready      = stimulus[t][2];
      tc_valid      = stimulus[t][3];
      tc_chan       = stimulus[t][6:4];
      tc_data       = stimulus[t][22:7];
    end
    else if (quarter_first) begin
      cfg_in_valid  = 1'b0;
      cfg_out_ready = 1'b1;
      dm_ready      = 1'b1;
      tc_valid      = 1'b0;
    end
  end

  initial begin
    #2000000000;
    $display("watchdog");
    $finish;
  end

endmodule
