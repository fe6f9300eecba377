// Single-port 256x64 SRAM. The macro clock runs only in cycles with an access.
// Read data appears after the clock edge that takes the address and holds until
// the next access.
module attn_sram_256x64 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         access,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic macro_clk;

  attn_clock_gate u_gate (
    .clk(clk),
    .enable(access),
    .test_enable(test_enable),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(access),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
