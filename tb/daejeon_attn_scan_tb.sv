`timescale 1ns/1ps

// Scan shift through the top's layout netlist, with the tiles' own netlists.
// In shift the tester holds scan_en and test_mode high and drives pclk in
// phase with clk.
module daejeon_attn_scan_tb;

  logic clk = 1'b0;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic done;

  always #5 clk = ~clk;

  daejeon_attn dut (
    .clk(clk),
    .pclk(clk),
    .rst_n(1'b1),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_tdata(64'd0),
    .in_tuser(21'd0),
    .in_tlast(1'b0),
    .in_tvalid(1'b0),
    .in_tready(),
    .out_tdata(),
    .out_tuser(),
    .out_tlast(),
    .out_tvalid(),
    .out_tready(1'b0),
    .apb_paddr(12'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr()
  );

  scan_shift_check #(.CHAINS(8)) u_check (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done)
  );

  // watchdog
  initial begin
    #10ms;
    $error("scan: watchdog expired");
    $display("SCAN FAIL");
    $finish;
  end

endmodule
