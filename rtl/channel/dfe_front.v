// ----------------------------------------------------------------------------
// dfe_front.v  Channel front end: clocks, NCO, mixer, decimators
// ----------------------------------------------------------------------------

module dfe_front (
  input         clk_f,
  input         scan_en,
  input  [13:0] in_data,
  input         in_valid,
  input         in_sync,
  input         in_reset,
  output        clk_h,
  output        clk_q,
  output        reset_f,
  output        reset_h,
  output        reset_q,
  input  [31:0] nco_freq,
  input  [2:0]  cic_log2_ratio,
  output        cic_valid,
  output [19:0] cic_i,
  output [19:0] cic_q
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  reg [13:0] data_capture;
  reg        valid_capture;
  reg        sync_capture;
  reg        reset_capture;

  always @(posedge clk_f) begin
    data_capture  <= in_data;
    valid_capture <= in_valid;
    sync_capture  <= in_sync;
    reset_capture <= in_reset;
  end

  // an invalid sample enters the datapath as 0
  reg signed [13:0] sample;

  always @(posedge clk_f) begin
    sample <= valid_capture ? data_capture : 14'd0;
  end

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  wire [1:0] phase;

  dfe_divider u_divider (
    .clock       (clk_f),
    .test_enable (scan_en),
    .sync        (sync_capture),
    .phase       (phase),
    .clk_h       (clk_h),
    .clk_q       (clk_q)
  );

  dfe_reset_release u_reset_release (
    .clk_f         (clk_f),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .reset_request (reset_capture),
    .sync          (sync_capture),
    .phase         (phase),
    .reset_f       (reset_f),
    .reset_h       (reset_h),
    .reset_q       (reset_q)
  );

  // ==========================================================================
  // NCO and mixer, clk_f
  // ==========================================================================

  wire signed [15:0] nco_i;
  wire signed [15:0] nco_q;
  wire signed [15:0] mixer_i;
  wire signed [15:0] mixer_q;

  dfe_nco u_nco (
    .clock     (clk_f),
    .reset     (reset_f),
    .frequency (nco_freq),
    .nco_i     (nco_i),
    .nco_q     (nco_q)
  );

  dfe_mixer u_mixer (
    .clock   (clk_f),
    .sample  (sample),
    .nco_i   (nco_i),
    .nco_q   (nco_q),
    .mixer_i (mixer_i),
    .mixer_q (mixer_q)
  );

  // ==========================================================================
  // Halving stages, clk_f and clk_h
  // ==========================================================================

  wire signed [20:0] stage1_i;
  wire signed [20:0] stage1_q;
  wire signed [17:0] stage2_i;
  wire signed [17:0] stage2_q;

  dfe_halving_stage1 u_stage1_i (
    .clock  (clk_f),
    .sample (mixer_i),
    .result (stage1_i)
  );

  dfe_halving_stage1 u_stage1_q (
    .clock  (clk_f),
    .sample (mixer_q),
    .result (stage1_q)
  );

  dfe_halving_stage2 u_stage2_i (
    .clock  (clk_h),
    .sample (stage1_i),
    .result (stage2_i)
  );

  dfe_halving_stage2 u_stage2_q (
    .clock  (clk_h),
    .sample (stage1_q),
    .result (stage2_q)
  );

  // ==========================================================================
  // CIC, clk_q
  // ==========================================================================

  dfe_cic u_cic (
    .clock      (clk_q),
    .reset      (reset_q),
    .log2_ratio (cic_log2_ratio),
    .data_i     (stage2_i),
    .data_q     (stage2_q),
    .cic_valid  (cic_valid),
    .cic_i      (cic_i),
    .cic_q      (cic_q)
  );

endmodule
