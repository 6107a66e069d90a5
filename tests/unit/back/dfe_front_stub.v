// ----------------------------------------------------------------------------
// dfe_front_stub.v  Stand-in front half driven by the unit bench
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

  // driven by the bench through hierarchical references
  reg        clock_q;
  reg        reset;
  reg        valid;
  reg [19:0] data_i;
  reg [19:0] data_q;

  assign clk_h = 1'b0;
  assign clk_q = clock_q;
  assign reset_f = reset;
  assign reset_h = reset;
  assign reset_q = reset;
  assign cic_valid = valid;
  assign cic_i = data_i;
  assign cic_q = data_q;

endmodule
