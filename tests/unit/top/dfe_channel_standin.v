// ----------------------------------------------------------------------------
// dfe_channel_standin.v  Stand-in partition for the top's unit benches
// ----------------------------------------------------------------------------
// A burst gives BURST_LENGTH beats, one every NCO_FREQ[7:0] + 1 cycles, each
// {context word, sum of corrections, index}. The divider and reset release are
// the partition's own units, so the time base is the partition's.
module dfe_channel (
  input             clk_f,
  input      [13:0] in_data,
  input             in_valid,
  input             in_sync,
  input             in_reset,
  input             ctl_valid,
  input      [5:0]  ctl_addr,
  input      [31:0] ctl_data,
  input             tc_valid,
  input      [15:0] tc_data,
  output reg        out_valid,
  output reg [63:0] out_data,
  output reg        out_sob,
  output reg        out_eob,
  input             scan_en,
  input      [3:0]  scan_in,
  output     [3:0]  scan_out
);

  reg sync_q;
  reg reset_request;

  always @(posedge clk_f) begin
    sync_q        <= in_sync;
    reset_request <= in_reset;
  end

  wire [1:0] phase;
  wire       clk_h;
  wire       clk_q;
  wire       reset_f;
  wire       reset_h;
  wire       reset_q;

  dfe_divider u_divider (
    .clock       (clk_f),
    .test_enable (scan_en),
    .sync        (sync_q),
    .phase       (phase),
    .clk_h       (clk_h),
    .clk_q       (clk_q)
  );

  dfe_reset_release u_reset_release (
    .clk_f         (clk_f),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .reset_request (reset_request),
    .sync          (sync_q),
    .phase         (phase),
    .reset_f       (reset_f),
    .reset_h       (reset_h),
    .reset_q       (reset_q)
  );

  reg        ctl_valid_q;
  reg [5:0]  ctl_addr_q;
  reg [31:0] ctl_data_q;
  reg        tc_valid_q;
  reg [15:0] tc_data_q;

  always @(posedge clk_q) begin
    ctl_valid_q <= ctl_valid;
    ctl_addr_q  <= ctl_addr;
    ctl_data_q  <= ctl_data;
    tc_valid_q  <= tc_valid;
    tc_data_q   <= tc_data;
  end

  reg [7:0]  interval;
  reg [15:0] length;
  reg        active;
  reg [15:0] left;
  reg [15:0] index;
  reg [7:0]  countdown;
  reg [31:0] context_word;
  reg [15:0] correction_sum;

  always @(posedge clk_q) begin
    if (reset_q) begin
      interval       <= 8'd0;
      length         <= 16'd0;
      active         <= 1'b0;
      out_valid      <= 1'b0;
      out_sob        <= 1'b0;
      out_eob        <= 1'b0;
      out_data       <= 64'd0;
      correction_sum <= 16'd0;
    end
    else begin
      out_valid <= 1'b0;
      out_sob   <= 1'b0;
      out_eob   <= 1'b0;
      if (tc_valid_q)
        correction_sum <= correction_sum + tc_data_q;
      if (ctl_valid_q && ctl_addr_q == 6'h00)
        interval <= ctl_data_q[7:0];
      if (ctl_valid_q && ctl_addr_q == 6'h03)
        length <= ctl_data_q[15:0];
      if (ctl_valid_q && ctl_addr_q == 6'h04) begin
        active         <= (length != 16'd0);
        left           <= length;
        index          <= 16'd0;
        countdown      <= interval;
        context_word        <= ctl_data_q;
        correction_sum <= 16'd0;
      end
      else if (active) begin
        if (countdown == 8'd0) begin
          out_valid <= 1'b1;
          out_data  <= {context_word, correction_sum, index};
          out_sob   <= (index == 16'd0);
          out_eob   <= (left == 16'd1);
          index     <= index + 16'd1;
          left      <= left - 16'd1;
          countdown <= interval;
          if (left == 16'd1)
            active <= 1'b0;
        end
        else begin
          countdown <= countdown - 8'd1;
        end
      end
    end
  end

  assign scan_out = 4'd0;

endmodule
