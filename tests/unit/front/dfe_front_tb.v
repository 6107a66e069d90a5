// ----------------------------------------------------------------------------
// dfe_front_tb.v  Unit bench of dfe_front against the front model
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module dfe_front_tb;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // One word per clk_f edge: {nco_freq, ratio, reset, sync, valid, data}.
  localparam DEPTH = 65536;

  reg  [63:0] stimulus [0:DEPTH-1];
  reg  [31:0] edges;
  reg  [8*256-1:0] stimulus_file;
  reg  [8*256-1:0] output_file;
  integer     output_handle;

  reg         clk_f;
  reg  [13:0] in_data;
  reg         in_valid;
  reg         in_sync;
  reg         in_reset;
  reg  [31:0] nco_freq;
  reg  [2:0]  cic_log2_ratio;
  wire        clk_h;
  wire        clk_q;
  wire        reset_f;
  wire        reset_h;
  wire        reset_q;
  wire        cic_valid;
  wire [19:0] cic_i;
  wire [19:0] cic_q;

  dfe_front dut (
    .clk_f          (clk_f),
    .scan_en        (1'b0),
    .in_data        (in_data),
    .in_valid       (in_valid),
    .in_sync        (in_sync),
    .in_reset       (in_reset),
    .clk_h          (clk_h),
    .clk_q          (clk_q),
    .reset_f        (reset_f),
    .reset_h        (reset_h),
    .reset_q        (reset_q),
    .nco_freq       (nco_freq),
    .cic_log2_ratio (cic_log2_ratio),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q)
  );

  // ==========================================================================
  // Clock and drive
  // ==========================================================================

  // edge counts clk_f rising edges from 0; inputs for edge e change at the
  // falling edge before it
  integer edge_count;
  reg     half_seen;
  reg     quarter_seen;
  reg     reset_seen;
  reg     released;
  integer unknown_count;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file))
      stimulus_file = "stimulus.hex";
    if (!$value$plusargs("output=%s", output_file))
      output_file = "output.txt";
    if (!$value$plusargs("edges=%d", edges))
      edges = 1000;
    $readmemh(stimulus_file, stimulus);
    output_handle = $fopen(output_file, "w");
    edge_count    = 0;
    half_seen     = 1'b0;
    quarter_seen  = 1'b0;
    reset_seen    = 1'b0;
    released      = 1'b0;
    unknown_count = 0;
    clk_f         = 1'b0;
    apply(0);
    forever begin
      #444 clk_f = 1'b1;
      #445 clk_f = 1'b0;
    end
  end

  task apply;
    input integer index;
    reg [63:0] word;
    begin
      word           = stimulus[index];
      in_data        = word[13:0];
      in_valid       = word[14];
      in_sync        = word[15];
      in_reset       = word[16];
      cic_log2_ratio = word[19:17];
      nco_freq       = word[63:32];
    end
  endtask

  always @(posedge clk_h) begin
    half_seen = 1'b1;
  end

  always @(posedge clk_q) begin
    quarter_seen = 1'b1;
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  // After the release every output must be known (four-state run).
  always @(negedge clk_f) begin
    if (released && ((^{reset_f, reset_h, reset_q, cic_valid, clk_h, clk_q, cic_i, cic_q}) === 1'bx)) begin
      unknown_count = unknown_count + 1;
      $fwrite(output_handle, "unknown %0d\n", edge_count);
    end
    if (reset_f === 1'b1)
      reset_seen = 1'b1;
    if (reset_f === 1'b0 && reset_seen && !released) begin
      released = 1'b1;
      $fwrite(output_handle, "release %0d %b %b\n", edge_count, reset_h, reset_q);
    end
    if (half_seen)
      $fwrite(output_handle, "half %0d\n", edge_count);
    if (quarter_seen) begin
      $fwrite(output_handle, "quarter %0d\n", edge_count);
      if (cic_valid === 1'b1)
        $fwrite(output_handle, "cic %0d %0d %0d\n", edge_count, $signed(cic_i), $signed(cic_q));
    end
    $fwrite(output_handle, "trace %0d %0d %0d %0d %0d %0d %0d\n", edge_count,
            $signed(dut.nco_i), $signed(dut.nco_q), $signed(dut.mixer_i), $signed(dut.mixer_q),
            $signed(dut.stage1_i), $signed(dut.stage2_i));
    half_seen    = 1'b0;
    quarter_seen = 1'b0;
    edge_count   = edge_count + 1;
    if (edge_count >= edges) begin
      $fwrite(output_handle, "end %0d %0d\n", edge_count, unknown_count);
      $fclose(output_handle);
      $finish;
    end
    apply(edge_count);
  end

endmodule
