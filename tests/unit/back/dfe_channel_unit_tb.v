// ----------------------------------------------------------------------------
// dfe_channel_unit_tb.v  Whole-partition run against the channel model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dfe_channel_unit_tb;

  reg clk_f = 1'b0;
  always #0.4445 clk_f = ~clk_f;

  reg  [13:0] in_data = 14'd0;
  reg         in_valid = 1'b1;
  reg         in_sync = 1'b0;
  reg         in_reset = 1'b1;
  reg         ctl_valid = 1'b0;
  reg  [5:0]  ctl_addr = 6'd0;
  reg  [31:0] ctl_data = 32'd0;
  reg         tc_valid = 1'b0;
  reg  [15:0] tc_data = 16'd0;
  wire        out_valid;
  wire [63:0] out_data;
  wire        out_sob;
  wire        out_eob;
  wire [3:0]  scan_out;

  dfe_channel dut (
    .clk_f     (clk_f),
    .in_data   (in_data),
    .in_valid  (in_valid),
    .in_sync   (in_sync),
    .in_reset  (in_reset),
    .ctl_valid (ctl_valid),
    .ctl_addr  (ctl_addr),
    .ctl_data  (ctl_data),
    .tc_valid  (tc_valid),
    .tc_data   (tc_data),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_sob   (out_sob),
    .out_eob   (out_eob),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  reg [15:0]  adc [0:262143];
  reg [63:0]  control [0:65535];
  reg [127:0] expected [0:4095];
  integer edges;
  integer beats;
  integer next_beat;
  integer errors;
  integer edge_number;
  integer q_cycle;
  reg         reset_seen = 1'b0;
  reg [127:0] want;
  reg [63:0]  word;

  // clk_f edge numbering: edge 0 is the reset release edge
  initial begin
    $readmemh("adc.mem", adc);
    $readmemh("control.mem", control);
    $readmemh("expected.mem", expected);
    if (!$value$plusargs("edges=%d", edges))
      edges = 1000;
    if (!$value$plusargs("beats=%d", beats))
      beats = 0;
    next_beat = 0;
    errors = 0;
    edge_number = -1000000;
    q_cycle = -1000000;
    repeat (20) @(posedge clk_f);
    #0.1 in_sync = 1'b1;
    @(posedge clk_f);
    #0.1 in_sync = 1'b0;
    repeat (20) @(posedge clk_f);
    #0.1 in_reset = 1'b0;
  end

  always @(posedge clk_f) begin
    #0.1;
    // edge 0 is where reset_q falls after it has been seen high
    if (dut.reset_q === 1'b1)
      reset_seen = 1'b1;
    if (edge_number < 0 && reset_seen && dut.reset_q === 1'b0)
      edge_number = 0;
    else if (edge_number >= 0)
      edge_number = edge_number + 1;
    in_data = (edge_number >= 0 && edge_number + 1 < edges) ? adc[edge_number + 1][13:0] : 14'd0;
    if (edge_number >= edges) begin
      if (next_beat != beats)
        errors = errors + 1;
      $display("beats %0d of %0d, errors %0d", next_beat, beats, errors);
      if (errors == 0)
        $display("UNIT PASS");
      else
        $display("UNIT FAIL");
      $finish;
    end
  end

  always @(posedge dut.clk_q) begin
    #0.2;
    if (q_cycle < 0 && reset_seen && dut.reset_q === 1'b0)
      q_cycle = 0;
    else if (q_cycle >= 0)
      q_cycle = q_cycle + 1;
    if (q_cycle >= 0 && out_valid) begin
      want = expected[next_beat];
      if (next_beat >= beats || want[97:66] != q_cycle || want[65] != out_sob || want[64] != out_eob || want[63:0] != out_data) begin
        errors = errors + 1;
        if (errors < 10)
          $display("MISMATCH q_cycle %0d: got sob %b eob %b data %h, expected beat %0d at %0d sob %b eob %b data %h",
                   q_cycle, out_sob, out_eob, out_data, next_beat, want[97:66], want[65], want[64], want[63:0]);
      end
      next_beat = next_beat + 1;
    end
    word = (q_cycle >= 0) ? control[q_cycle + 1] : 64'd0;
    ctl_valid = word[55];
    ctl_addr = word[54:49];
    ctl_data = word[48:17];
    tc_valid = word[16];
    tc_data = word[15:0];
  end

endmodule
