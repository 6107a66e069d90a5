// ----------------------------------------------------------------------------
// alabaster_dfe.v  Eight-channel upstream digital front end
// ----------------------------------------------------------------------------
module alabaster_dfe (
  input         clk_f,
  input         rst_n,
  input  [13:0] adc_data,
  input         adc_valid,
  input         adc_sync,
  output [63:0] dm_data,
  output        dm_valid,
  output        dm_sob,
  output        dm_eob,
  output        dm_abort,
  output [2:0]  dm_chan,
  input         dm_ready,
  input  [15:0] tc_data,
  input  [2:0]  tc_chan,
  input         tc_valid,
  input  [31:0] cfg_in_data,
  input         cfg_in_valid,
  output        cfg_in_ready,
  output [31:0] cfg_out_data,
  output        cfg_out_valid,
  input         cfg_out_ready,
  output        q_phase_north,
  output        q_phase_east,
  input         scan_en,
  input  [35:0] scan_in,
  output [35:0] scan_out
);

  // --------------------------------------------------------------------------
  // Sample spine
  // --------------------------------------------------------------------------

  wire         block_hold;
  wire [7:0]   channel_reset;
  wire         port_sync;
  wire [111:0] in_data;
  wire [7:0]   in_valid;
  wire [7:0]   in_sync;
  wire [7:0]   in_reset;
  wire         top_sync;
  wire         top_reset;
  wire [7:0]   top_channel_reset;

  dfe_sample_spine u_spine (
    .clk_f             (clk_f),
    .adc_data          (adc_data),
    .adc_valid         (adc_valid),
    .adc_sync          (adc_sync),
    .block_hold        (block_hold),
    .channel_reset     (channel_reset),
    .port_sync         (port_sync),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sync           (in_sync),
    .in_reset          (in_reset),
    .top_sync          (top_sync),
    .top_reset         (top_reset),
    .top_channel_reset (top_channel_reset)
  );

  // --------------------------------------------------------------------------
  // Divider, reset release and phase outputs
  // --------------------------------------------------------------------------

  wire       clk_q;
  wire       reset;
  wire [7:0] partition_reset;

  dfe_top_clocking u_clocking (
    .clk_f             (clk_f),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .port_sync         (port_sync),
    .top_sync          (top_sync),
    .top_reset         (top_reset),
    .top_channel_reset (top_channel_reset),
    .clk_q             (clk_q),
    .block_hold        (block_hold),
    .q_phase_north     (q_phase_north),
    .q_phase_east      (q_phase_east),
    .reset_q           (reset),
    .channel_reset_q   (partition_reset)
  );

  // --------------------------------------------------------------------------
  // Configuration decoder
  // --------------------------------------------------------------------------

  wire [7:0]   channel_hold;
  wire [31:0]  timestamp;
  wire [23:0]  queue_count;
  wire [7:0]   burst_start;
  wire [7:0]   burst_late;
  wire [63:0]  burst_modem;
  wire [127:0] burst_length;
  wire [31:0]  context_read_data;
  wire [7:0]   dropped;
  wire [7:0]   load_active;
  wire         coef_busy;
  wire [5:0]   coef_busy_word;
  wire         context_go;
  wire         context_write;
  wire [2:0]   context_channel;
  wire [7:0]   context_address;
  wire [31:0]  context_data;
  wire         register_go;
  wire [2:0]   register_channel;
  wire [1:0]   register_index;
  wire [255:0] copy_frequency;
  wire [23:0]  copy_ratio;
  wire [199:0] copy_step;
  wire         coef_write_go;
  wire [5:0]   coef_word;
  wire [2:0]   coef_slice;
  wire [31:0]  coef_data;
  wire         load_go;
  wire [2:0]   load_channel;
  wire [5:0]   load_set;
  wire [7:0]   burst_push;
  wire [31:0]  burst_push_start;
  wire [7:0]   burst_push_modem;
  wire [15:0]  burst_push_length;

  dfe_config_decoder u_decoder (
    .clk_q             (clk_q),
    .test_enable       (scan_en),
    .reset             (reset),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .timestamp         (timestamp),
    .queue_count       (queue_count),
    .burst_start       (burst_start),
    .partition_reset   (partition_reset),
    .context_read_data (context_read_data),
    .dropped           (dropped),
    .late              (burst_late),
    .load_active       (load_active),
    .coef_busy         (coef_busy),
    .coef_busy_word    (coef_busy_word),
    .channel_reset     (channel_reset),
    .channel_hold      (channel_hold),
    .context_go        (context_go),
    .context_write     (context_write),
    .context_channel   (context_channel),
    .context_address   (context_address),
    .context_data      (context_data),
    .register_go       (register_go),
    .register_channel  (register_channel),
    .register_index    (register_index),
    .copy_frequency    (copy_frequency),
    .copy_ratio        (copy_ratio),
    .copy_step         (copy_step),
    .coef_write_go     (coef_write_go),
    .coef_word         (coef_word),
    .coef_slice        (coef_slice),
    .coef_data         (coef_data),
    .load_go           (load_go),
    .load_channel      (load_channel),
    .load_set          (load_set),
    .burst_push        (burst_push),
    .burst_push_start  (burst_push_start),
    .burst_push_modem  (burst_push_modem),
    .burst_push_length (burst_push_length)
  );

  // --------------------------------------------------------------------------
  // Burst scheduler
  // --------------------------------------------------------------------------

  dfe_burst_scheduler u_scheduler (
    .clk_q        (clk_q),
    .test_enable  (scan_en),
    .reset        (reset),
    .channel_hold (channel_hold),
    .push         (burst_push),
    .push_start   (burst_push_start),
    .push_modem   (burst_push_modem),
    .push_length  (burst_push_length),
    .timestamp    (timestamp),
    .count        (queue_count),
    .start        (burst_start),
    .late         (burst_late),
    .start_modem  (burst_modem),
    .start_length (burst_length)
  );

  // --------------------------------------------------------------------------
  // Memory interface
  // --------------------------------------------------------------------------

  wire [7:0]   ctl_valid;
  wire [47:0]  ctl_addr;
  wire [255:0] ctl_data;

  dfe_memory_interface u_memory (
    .clk_q             (clk_q),
    .test_enable       (scan_en),
    .reset             (reset),
    .channel_hold      (channel_hold),
    .burst_start       (burst_start),
    .burst_modem       (burst_modem),
    .burst_length      (burst_length),
    .context_go        (context_go),
    .context_write     (context_write),
    .context_channel   (context_channel),
    .context_address   (context_address),
    .context_data      (context_data),
    .context_read_data (context_read_data),
    .register_go       (register_go),
    .register_channel  (register_channel),
    .register_index    (register_index),
    .copy_frequency    (copy_frequency),
    .copy_ratio        (copy_ratio),
    .copy_step         (copy_step),
    .coef_write_go     (coef_write_go),
    .coef_word         (coef_word),
    .coef_slice        (coef_slice),
    .coef_data         (coef_data),
    .load_go           (load_go),
    .load_channel      (load_channel),
    .load_set          (load_set),
    .coef_busy         (coef_busy),
    .coef_busy_word    (coef_busy_word),
    .load_active       (load_active),
    .ctl_valid         (ctl_valid),
    .ctl_addr          (ctl_addr),
    .ctl_data          (ctl_data)
  );

  // --------------------------------------------------------------------------
  // Correction router
  // --------------------------------------------------------------------------

  wire [7:0]  first_beat_sent;
  wire [15:0] correction_data;
  wire [7:0]  correction_valid;

  dfe_correction_router u_router (
    .clk_q            (clk_q),
    .reset            (reset),
    .tc_data          (tc_data),
    .tc_chan          (tc_chan),
    .tc_valid         (tc_valid),
    .channel_hold     (channel_hold),
    .burst_start      (burst_start),
    .first_beat_sent  (first_beat_sent),
    .correction_data  (correction_data),
    .correction_valid (correction_valid)
  );

  // --------------------------------------------------------------------------
  // Output arbiter
  // --------------------------------------------------------------------------

  wire [7:0]   out_valid;
  wire [511:0] out_data;
  wire [7:0]   out_sob;
  wire [7:0]   out_eob;

  dfe_output_arbiter u_arbiter (
    .clk_q           (clk_q),
    .test_enable     (scan_en),
    .reset           (reset),
    .channel_hold    (channel_hold),
    .burst_start     (burst_start),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_sob         (out_sob),
    .out_eob         (out_eob),
    .dm_ready        (dm_ready),
    .dm_data         (dm_data),
    .dm_valid        (dm_valid),
    .dm_sob          (dm_sob),
    .dm_eob          (dm_eob),
    .dm_abort        (dm_abort),
    .dm_chan         (dm_chan),
    .first_beat_sent (first_beat_sent),
    .dropped         (dropped)
  );

  // --------------------------------------------------------------------------
  // Channel partitions
  // --------------------------------------------------------------------------

  dfe_channel u_channel_0 (
    .clk_f     (clk_f),
    .in_data   (in_data[13:0]),
    .in_valid  (in_valid[0]),
    .in_sync   (in_sync[0]),
    .in_reset  (in_reset[0]),
    .ctl_valid (ctl_valid[0]),
    .ctl_addr  (ctl_addr[5:0]),
    .ctl_data  (ctl_data[31:0]),
    .tc_valid  (correction_valid[0]),
    .tc_data   (correction_data),
    .out_valid (out_valid[0]),
    .out_data  (out_data[63:0]),
    .out_sob   (out_sob[0]),
    .out_eob   (out_eob[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  dfe_channel u_channel_1 (
    .clk_f     (clk_f),
    .in_data   (in_data[27:14]),
    .in_valid  (in_valid[1]),
    .in_sync   (in_sync[1]),
    .in_reset  (in_reset[1]),
    .ctl_valid (ctl_valid[1]),
    .ctl_addr  (ctl_addr[11:6]),
    .ctl_data  (ctl_data[63:32]),
    .tc_valid  (correction_valid[1]),
    .tc_data   (correction_data),
    .out_valid (out_valid[1]),
    .out_data  (out_data[127:64]),
    .out_sob   (out_sob[1]),
    .out_eob   (out_eob[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  dfe_channel u_channel_2 (
    .clk_f     (clk_f),
    .in_data   (in_data[41:28]),
    .in_valid  (in_valid[2]),
    .in_sync   (in_sync[2]),
    .in_reset  (in_reset[2]),
    .ctl_valid (ctl_valid[2]),
    .ctl_addr  (ctl_addr[17:12]),
    .ctl_data  (ctl_data[95:64]),
    .tc_valid  (correction_valid[2]),
    .tc_data   (correction_data),
    .out_valid (out_valid[2]),
    .out_data  (out_data[191:128]),
    .out_sob   (out_sob[2]),
    .out_eob   (out_eob[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  dfe_channel u_channel_3 (
    .clk_f     (clk_f),
    .in_data   (in_data[55:42]),
    .in_valid  (in_valid[3]),
    .in_sync   (in_sync[3]),
    .in_reset  (in_reset[3]),
    .ctl_valid (ctl_valid[3]),
    .ctl_addr  (ctl_addr[23:18]),
    .ctl_data  (ctl_data[127:96]),
    .tc_valid  (correction_valid[3]),
    .tc_data   (correction_data),
    .out_valid (out_valid[3]),
    .out_data  (out_data[255:192]),
    .out_sob   (out_sob[3]),
    .out_eob   (out_eob[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  dfe_channel u_channel_4 (
    .clk_f     (clk_f),
    .in_data   (in_data[69:56]),
    .in_valid  (in_valid[4]),
    .in_sync   (in_sync[4]),
    .in_reset  (in_reset[4]),
    .ctl_valid (ctl_valid[4]),
    .ctl_addr  (ctl_addr[29:24]),
    .ctl_data  (ctl_data[159:128]),
    .tc_valid  (correction_valid[4]),
    .tc_data   (correction_data),
    .out_valid (out_valid[4]),
    .out_data  (out_data[319:256]),
    .out_sob   (out_sob[4]),
    .out_eob   (out_eob[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[19:16]),
    .scan_out  (scan_out[19:16])
  );

  dfe_channel u_channel_5 (
    .clk_f     (clk_f),
    .in_data   (in_data[83:70]),
    .in_valid  (in_valid[5]),
    .in_sync   (in_sync[5]),
    .in_reset  (in_reset[5]),
    .ctl_valid (ctl_valid[5]),
    .ctl_addr  (ctl_addr[35:30]),
    .ctl_data  (ctl_data[191:160]),
    .tc_valid  (correction_valid[5]),
    .tc_data   (correction_data),
    .out_valid (out_valid[5]),
    .out_data  (out_data[383:320]),
    .out_sob   (out_sob[5]),
    .out_eob   (out_eob[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:20]),
    .scan_out  (scan_out[23:20])
  );

  dfe_channel u_channel_6 (
    .clk_f     (clk_f),
    .in_data   (in_data[97:84]),
    .in_valid  (in_valid[6]),
    .in_sync   (in_sync[6]),
    .in_reset  (in_reset[6]),
    .ctl_valid (ctl_valid[6]),
    .ctl_addr  (ctl_addr[41:36]),
    .ctl_data  (ctl_data[223:192]),
    .tc_valid  (correction_valid[6]),
    .tc_data   (correction_data),
    .out_valid (out_valid[6]),
    .out_data  (out_data[447:384]),
    .out_sob   (out_sob[6]),
    .out_eob   (out_eob[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[27:24]),
    .scan_out  (scan_out[27:24])
  );

  dfe_channel u_channel_7 (
    .clk_f     (clk_f),
    .in_data   (in_data[111:98]),
    .in_valid  (in_valid[7]),
    .in_sync   (in_sync[7]),
    .in_reset  (in_reset[7]),
    .ctl_valid (ctl_valid[7]),
    .ctl_addr  (ctl_addr[47:42]),
    .ctl_data  (ctl_data[255:224]),
    .tc_valid  (correction_valid[7]),
    .tc_data   (correction_data),
    .out_valid (out_valid[7]),
    .out_data  (out_data[511:448]),
    .out_sob   (out_sob[7]),
    .out_eob   (out_eob[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[31:28]),
    .scan_out  (scan_out[31:28])
  );

  // top's own chains are stitched at scan insertion
  assign scan_out[35:32] = 4'd0;

endmodule
