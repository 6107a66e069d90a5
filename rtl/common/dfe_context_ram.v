// ----------------------------------------------------------------------------
// dfe_context_ram.v  Context SRAM, 256 modems of 32 bits
// ----------------------------------------------------------------------------
module dfe_context_ram (
  input         clock,
  input         enable,
  input         write_enable,
  input  [7:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (enable)
  );

endmodule
