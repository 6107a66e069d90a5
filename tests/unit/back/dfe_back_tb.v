// ----------------------------------------------------------------------------
// dfe_back_tb.v  Unit bench of the channel back half against the model
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dfe_back_tb;

  reg clk_f = 1'b0;
  always #0.4445 clk_f = ~clk_f;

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
    .in_data   (14'd0),
    .in_valid  (1'b0),
    .in_sync   (1'b0),
    .in_reset  (1'b0),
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

  // stimulus word per q-cycle: {cic_valid, cic_i, cic_q, ctl_valid, ctl_addr, ctl_data, tc_valid, tc_data}
  reg [127:0] stimulus [0:65535];
  // expected beat: {q_cycle[31:0], sob, eob, data}
  reg [127:0] expected [0:4095];
  integer cycles;
  integer beats;
  integer next_beat;
  integer errors;
  integer q_cycle;
  reg [127:0] word;
  reg [127:0] want;

  initial begin
    $readmemh("stimulus.mem", stimulus);
    $readmemh("expected.mem", expected);
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1000;
    if (!$value$plusargs("beats=%d", beats))
      beats = 0;
    next_beat = 0;
    errors = 0;
    dut.u_front.clock_q = 1'b0;
    dut.u_front.reset = 1'b1;
    dut.u_front.valid = 1'b0;
    dut.u_front.data_i = 20'd0;
    dut.u_front.data_q = 20'd0;

    // q-cycle -4 .. cycles-1; reset_q is high before edge 0 and low after it
    for (q_cycle = -4; q_cycle < cycles; q_cycle = q_cycle + 1) begin
      word = (q_cycle >= 0) ? stimulus[q_cycle] : 128'd0;
      dut.u_front.valid = word[96];
      dut.u_front.data_i = word[95:76];
      dut.u_front.data_q = word[75:56];
      ctl_valid = word[55];
      ctl_addr = word[54:49];
      ctl_data = word[48:17];
      tc_valid = word[16];
      tc_data = word[15:0];
      dut.u_front.reset = (q_cycle <= 0);
      #1.7778;
      dut.u_front.clock_q = 1'b1;
      #0.1;
      if (out_valid) begin
        want = expected[next_beat];
        if (next_beat >= beats || want[97:66] != q_cycle || want[65] != out_sob || want[64] != out_eob || want[63:0] != out_data) begin
          errors = errors + 1;
          if (errors < 10)
            $display("MISMATCH q_cycle %0d: got sob %b eob %b data %h, expected beat %0d at %0d sob %b eob %b data %h",
                     q_cycle, out_sob, out_eob, out_data, next_beat, want[97:66], want[65], want[64], want[63:0]);
        end
        next_beat = next_beat + 1;
      end else if (next_beat < beats && expected[next_beat][97:66] == q_cycle) begin
        errors = errors + 1;
        if (errors < 10)
          $display("MISSING beat %0d at q_cycle %0d", next_beat, q_cycle);
        next_beat = next_beat + 1;
      end
      #1.6778;
      dut.u_front.clock_q = 1'b0;
    end
    if (next_beat != beats)
      errors = errors + 1;
    $display("beats %0d of %0d, errors %0d", next_beat, beats, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
