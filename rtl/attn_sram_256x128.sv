// Single-port 256x128 SRAM. The macro clock runs only in cycles with an access.
// Read data appears after the clock edge that takes the address and holds until
// the next access.
module attn_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  attn_clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
