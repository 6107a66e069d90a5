// ----------------------------------------------------------------------------
// dfe_coef_ram.v  Coefficient store, 64 words of 256 bits
// ----------------------------------------------------------------------------
module dfe_coef_ram (
  input          clock,
  input          enable,
  input          write_enable,
  input  [5:0]   address,
  input  [255:0] write_data,
  output [255:0] read_data
);

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clock),
    .ce_in   (enable)
  );

endmodule
