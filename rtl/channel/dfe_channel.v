// ----------------------------------------------------------------------------
// dfe_channel.v  Channel partition top
// ----------------------------------------------------------------------------

`include "dfe_params.vh"

module dfe_channel (
  input         clk_f,

  input  [13:0] in_data,
  input         in_valid,
  input         in_sync,
  input         in_reset,

  input         ctl_valid,
  input  [5:0]  ctl_addr,
  input  [31:0] ctl_data,

  input         tc_valid,
  input  [15:0] tc_data,

  output        out_valid,
  output [63:0] out_data,
  output        out_sob,
  output        out_eob,

  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'd0;

  // --------------------------------------------------------------------------
  // Front half: clocks, resets, NCO, mixer, decimators
  // --------------------------------------------------------------------------

  wire        clk_h;
  wire        clk_q;
  wire        reset_f;
  wire        reset_h;
  wire        reset_q;
  wire [31:0] nco_freq;
  wire [2:0]  cic_log2_ratio;
  wire        cic_valid;
  wire [19:0] cic_i;
  wire [19:0] cic_q;

  dfe_front u_front (
    .clk_f          (clk_f),
    .scan_en        (scan_en),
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

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  wire [24:0] step;
  wire [15:0] burst_length;
  wire [15:0] effective_gain;
  wire        burst_start;
  wire [11:0] timing_offset;
  wire        correction_valid;
  wire [15:0] correction;
  wire        coef_write;
  wire [3:0]  coef_index;
  wire [31:0] coef_data;
  wire        coef_commit;

  dfe_control u_control (
    .clk_q            (clk_q),
    .reset_q          (reset_q),
    .ctl_valid        (ctl_valid),
    .ctl_addr         (ctl_addr),
    .ctl_data         (ctl_data),
    .tc_valid         (tc_valid),
    .tc_data          (tc_data),
    .nco_freq         (nco_freq),
    .cic_log2_ratio   (cic_log2_ratio),
    .step             (step),
    .burst_length     (burst_length),
    .effective_gain   (effective_gain),
    .burst_start      (burst_start),
    .timing_offset    (timing_offset),
    .correction_valid (correction_valid),
    .correction       (correction),
    .coef_write       (coef_write),
    .coef_index       (coef_index),
    .coef_data        (coef_data),
    .coef_commit      (coef_commit)
  );

  // --------------------------------------------------------------------------
  // Prefilter
  // --------------------------------------------------------------------------

  wire        prefilter_valid;
  wire [15:0] prefilter_i;
  wire [15:0] prefilter_q;

  dfe_prefilter u_prefilter (
    .clk_q     (clk_q),
    .reset_q   (reset_q),
    .scan_en   (scan_en),
    .in_valid  (cic_valid),
    .in_i      (cic_i),
    .in_q      (cic_q),
    .out_valid (prefilter_valid),
    .out_i     (prefilter_i),
    .out_q     (prefilter_q)
  );

  // --------------------------------------------------------------------------
  // Resampler
  // --------------------------------------------------------------------------

  wire        resampler_valid;
  wire        resampler_double;
  wire        resampler_first;
  wire        resampler_current;
  wire [16:0] resampler_first_i;
  wire [16:0] resampler_first_q;
  wire [16:0] resampler_second_i;
  wire [16:0] resampler_second_q;

  dfe_resampler u_resampler (
    .clk_q            (clk_q),
    .reset_q          (reset_q),
    .scan_en          (scan_en),
    .step             (step),
    .log2_ratio       (cic_log2_ratio),
    .load             (burst_start),
    .timing_offset    (timing_offset),
    .correction_valid (correction_valid),
    .correction       (correction),
    .in_valid         (prefilter_valid),
    .in_i             (prefilter_i),
    .in_q             (prefilter_q),
    .out_valid        (resampler_valid),
    .out_double       (resampler_double),
    .out_first        (resampler_first),
    .out_current      (resampler_current),
    .out_first_i      (resampler_first_i),
    .out_first_q      (resampler_first_q),
    .out_second_i     (resampler_second_i),
    .out_second_q     (resampler_second_q)
  );

  // --------------------------------------------------------------------------
  // Halfband
  // --------------------------------------------------------------------------

  wire        halfband_valid;
  wire        halfband_first;
  wire        halfband_current;
  wire [16:0] halfband_i;
  wire [16:0] halfband_q;

  dfe_halfband u_halfband (
    .clk_q       (clk_q),
    .reset_q     (reset_q),
    .scan_en     (scan_en),
    .in_valid    (resampler_valid),
    .in_double   (resampler_double),
    .in_first    (resampler_first),
    .in_current  (resampler_current),
    .in_first_i  (resampler_first_i),
    .in_first_q  (resampler_first_q),
    .in_second_i (resampler_second_i),
    .in_second_q (resampler_second_q),
    .burst_start (burst_start),
    .out_valid   (halfband_valid),
    .out_first   (halfband_first),
    .out_current (halfband_current),
    .out_i       (halfband_i),
    .out_q       (halfband_q)
  );

  // --------------------------------------------------------------------------
  // Shaping FIR
  // --------------------------------------------------------------------------

  wire        shaping_valid;
  wire        shaping_first;
  wire        shaping_current;
  wire [16:0] shaping_i;
  wire [16:0] shaping_q;

  dfe_shaping_fir u_shaping_fir (
    .clk_q       (clk_q),
    .reset_q     (reset_q),
    .scan_en     (scan_en),
    .in_valid    (halfband_valid),
    .in_first    (halfband_first),
    .in_current  (halfband_current),
    .in_i        (halfband_i),
    .in_q        (halfband_q),
    .burst_start (burst_start),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_data   (coef_data),
    .coef_commit (coef_commit),
    .out_valid   (shaping_valid),
    .out_first   (shaping_first),
    .out_current (shaping_current),
    .out_i       (shaping_i),
    .out_q       (shaping_q)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  dfe_output u_output (
    .clk_q          (clk_q),
    .reset_q        (reset_q),
    .effective_gain (effective_gain),
    .burst_start    (burst_start),
    .burst_length   (burst_length),
    .in_valid       (shaping_valid),
    .in_first       (shaping_first),
    .in_current     (shaping_current),
    .in_i           (shaping_i),
    .in_q           (shaping_q),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sob        (out_sob),
    .out_eob        (out_eob)
  );

endmodule
