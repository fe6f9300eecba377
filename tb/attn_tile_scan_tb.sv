`timescale 1ns/1ps

// Scan shift through the tile's layout netlist
module attn_tile_scan_tb;

  logic clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;
  logic done;

  always #5 clk = ~clk;

  attn_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .q_valid(1'b0),
    .q_set(1'b0),
    .q_row(4'd0),
    .q_data(32'd0),
    .iss_valid(1'b0),
    .iss_set(1'b0),
    .iss_row(4'd0),
    .iss_first(1'b0),
    .kv_k(32'd0),
    .kv_v_valid(1'b0),
    .kv_v_sel(1'b0),
    .kv_v(32'd0),
    .score_valid(),
    .score(),
    .prob_valid(1'b0),
    .prob_set(1'b0),
    .prob_row(4'd0),
    .prob_first(1'b0),
    .prob_v_sel(1'b0),
    .prob_p(8'd0),
    .prob_shift(8'd0),
    .drain_valid(1'b0),
    .drain_set(1'b0),
    .drain_row(4'd0),
    .drain_rvalid(),
    .drain_rdata()
  );

  scan_shift_check #(.CHAINS(4)) u_check (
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
