// ----------------------------------------------------------------------------
// dfe_control.v  Channel registers, burst context and gain
// ----------------------------------------------------------------------------

module dfe_control (
  input             clk_q,
  input             reset_q,

  input             ctl_valid,
  input      [5:0]  ctl_addr,
  input      [31:0] ctl_data,
  input             tc_valid,
  input      [15:0] tc_data,

  output reg [31:0] nco_freq,
  output reg [2:0]  cic_log2_ratio,
  output reg [24:0] step,
  output reg [15:0] burst_length,
  output reg [15:0] effective_gain,

  output            burst_start,
  output     [11:0] timing_offset,
  output            correction_valid,
  output     [15:0] correction,

  output            coef_write,
  output     [3:0]  coef_index,
  output     [31:0] coef_data,
  output            coef_commit
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // Plain capture registers: the partition boundary is a clk_q crossing.
  reg        ctl_valid_q;
  reg [5:0]  ctl_addr_q;
  reg [31:0] ctl_data_q;
  reg        tc_valid_q;
  reg [15:0] tc_data_q;

  always @(posedge clk_q) begin
    ctl_valid_q <= ctl_valid;
    ctl_addr_q <= ctl_addr;
    ctl_data_q <= ctl_data;
    tc_valid_q <= tc_valid;
    tc_data_q <= tc_data;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  wire write = ctl_valid_q & ~reset_q;

  assign burst_start = write & (ctl_addr_q == 6'h04);
  assign timing_offset = ctl_data_q[31:20];

  // a correction in the burst-start load cycle is discarded
  assign correction_valid = tc_valid_q & ~reset_q & ~burst_start;
  assign correction = tc_data_q;

  assign coef_write = write & (ctl_addr_q >= 6'h08) & (ctl_addr_q <= 6'h13);
  assign coef_index = ctl_addr_q[3:0] - 4'd8;
  assign coef_data = ctl_data_q;
  assign coef_commit = write & (ctl_addr_q == 6'h14);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  reg [31:0] nco_register;
  reg [9:0]  frequency_offset;

  always @(posedge clk_q) begin
    if (reset_q) begin
      nco_register <= 32'd0;
      cic_log2_ratio <= 3'd7;
      step <= 25'h1000000;
      burst_length <= 16'd0;
      frequency_offset <= 10'd0;
      nco_freq <= 32'd0;
    end else begin
      nco_freq <= nco_register + {{12{frequency_offset[9]}}, frequency_offset, 10'd0};
      if (write & (ctl_addr_q == 6'h00))
        nco_register <= ctl_data_q;
      if (write & (ctl_addr_q == 6'h01))
        cic_log2_ratio <= ctl_data_q[2:0];
      if (write & (ctl_addr_q == 6'h02))
        step <= ctl_data_q[24:0];
      if (write & (ctl_addr_q == 6'h03))
        burst_length <= ctl_data_q[15:0];
      if (burst_start)
        frequency_offset <= ctl_data_q[19:10];
    end
  end

  // --------------------------------------------------------------------------
  // Effective gain = gain x STEP
  // --------------------------------------------------------------------------

  // One gain bit per edge, least significant first; the dropped bits make
  // the result floor(gain * STEP / 2^10) before the final shift by 8.
  reg [9:0]  gain_bits;
  reg [3:0]  gain_count;
  reg [24:0] gain_accumulator;

  wire [25:0] gain_sum = {1'b0, gain_accumulator} + (gain_bits[0] ? {1'b0, step} : 26'd0);
  wire [24:0] gain_next = gain_sum[25:1];

  always @(posedge clk_q) begin
    if (reset_q) begin
      gain_count <= 4'd0;
      effective_gain <= 16'd0;
    end else if (burst_start) begin
      gain_bits <= ctl_data_q[9:0];
      gain_count <= 4'd10;
      gain_accumulator <= 25'd0;
    end else if (gain_count != 4'd0) begin
      gain_bits <= {1'b0, gain_bits[9:1]};
      gain_count <= gain_count - 4'd1;
      gain_accumulator <= gain_next;
      if (gain_count == 4'd1)
        effective_gain <= (gain_next[24] == 1'b1) ? 16'hFFFF : gain_next[23:8];
    end
  end

endmodule
