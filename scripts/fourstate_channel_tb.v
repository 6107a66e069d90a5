// ----------------------------------------------------------------------------
// fourstate_channel_tb.v  Four-state check of the partition ports after reset
// ----------------------------------------------------------------------------
`timescale 1ps/1ps

module fourstate_channel_tb;

  localparam integer REPORT_LIMIT = 10;

  reg         clk_f = 1'b0;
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
  reg         scan_en = 1'b0;
  reg  [3:0]  scan_in = 4'd0;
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
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #444 clk_f = ~clk_f;

  // --------------------------------------------------------------------------
  // Samples
  // --------------------------------------------------------------------------
  reg [15:0] noise = 16'hACE1;

  always @(negedge clk_f) begin
    noise   = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
    in_data = noise[13:0];
  end

  integer edge_count = 0;

  always @(posedge clk_f)
    edge_count <= edge_count + 1;

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------
  // A write is held for four clk_f cycles, which hold exactly one clk_q edge
  // whatever the divider's phase, so each is captured once.
  task write(input [5:0] address, input [31:0] data);
    begin
      @(negedge clk_f);
      ctl_valid = 1'b1;
      ctl_addr  = address;
      ctl_data  = data;
      repeat (4) @(negedge clk_f);
      ctl_valid = 1'b0;
    end
  endtask

  task configure;
    integer word;
    begin
      write(6'h00, 32'h0A3D70A4);
      write(6'h01, 32'd2);
      write(6'h02, 32'h009521F9);
      for (word = 0; word < 12; word = word + 1)
        write(6'h08 + word, {16'h0800 + word, 16'h0400 + word});
      write(6'h14, 32'd0);
      write(6'h03, 32'd8);
      write(6'h04, 32'h00000200);
    end
  endtask

  // corrections every seventh clk_q period once bursts run
  reg corrections = 1'b0;

  always @(negedge clk_f) begin
    if (corrections && (edge_count % 28) == 0) begin
      tc_valid = 1'b1;
      tc_data  = noise;
    end else if ((edge_count % 28) == 4) begin
      tc_valid = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset sequences
  // --------------------------------------------------------------------------
  // The spine holds in_reset through the sync and drops it seven edges after
  // the partition captures in_sync, as the top does. The partition releases
  // at a clk_q edge at most eight clk_f edges after it captures the fall.
  localparam integer RELEASE_EDGES = 16;

  integer release_edge = -1;
  integer beats        = 0;
  integer sobs         = 0;
  integer eobs         = 0;

  initial begin
    repeat (20) @(negedge clk_f);
    in_sync = 1'b1;
    @(negedge clk_f);
    in_sync = 1'b0;
    repeat (7) @(negedge clk_f);
    in_reset = 1'b0;
    release_edge = edge_count + RELEASE_EDGES;
    repeat (40) @(negedge clk_f);
    configure;
    corrections = 1'b1;
    repeat (2400) @(negedge clk_f);

    // channel reset in mid-burst, then a new burst
    write(6'h03, 32'd20);
    write(6'h04, 32'h00000200);
    repeat (400) @(negedge clk_f);
    in_reset = 1'b1;
    repeat (12) @(negedge clk_f);
    in_reset = 1'b0;
    repeat (40) @(negedge clk_f);
    configure;
    repeat (2400) @(negedge clk_f);
    finish_run;
  end

  // --------------------------------------------------------------------------
  // Unknown checks
  // --------------------------------------------------------------------------
  wire [2:0] controls = {out_valid, out_sob, out_eob};

  integer unknown_controls = 0;
  integer unknown_beats    = 0;
  integer reports          = 0;

  always @(negedge clk_f) begin
    if (release_edge >= 0 && edge_count >= release_edge) begin
      if (^controls === 1'bx) begin
        unknown_controls = unknown_controls + 1;
        if (reports < REPORT_LIMIT) begin
          $display("unknown control at edge %0d: valid %b sob %b eob %b", edge_count, out_valid, out_sob, out_eob);
          reports = reports + 1;
        end
      end
    end
  end

  // Beats are at least 24 clk_q cycles apart, so each is one pulse of out_valid.
  reg out_valid_before = 1'b0;

  always @(negedge clk_f) begin
    if (out_valid === 1'b1 && out_valid_before !== 1'b1) begin
      beats = beats + 1;
      if (out_sob === 1'b1)
        sobs = sobs + 1;
      if (out_eob === 1'b1)
        eobs = eobs + 1;
      if (^out_data === 1'bx)
        unknown_beats = unknown_beats + 1;
    end
    out_valid_before = out_valid;
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------
  task finish_run;
    begin
      $display("release checked from edge %0d, beats %0d, sob %0d, eob %0d, beats with unknown data %0d",
               release_edge, beats, sobs, eobs, unknown_beats);
      $display("unknown control cycles: %0d", unknown_controls);
      if (unknown_controls == 0 && sobs > 0)
        $display("FOURSTATE PASS");
      else
        $display("FOURSTATE FAIL");
      $finish;
    end
  endtask

  initial begin
    #50000000;
    $display("FOURSTATE FAIL watchdog");
    $finish;
  end

endmodule
