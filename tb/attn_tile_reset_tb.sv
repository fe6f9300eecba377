`timescale 1ns/1ps

// The tile's reset from an unknown power-up state. Message valids are unknown
// until rst_n falls and low after it, as the top sends no message while the
// tile is in reset. Data inputs stay unknown.
module attn_tile_reset_tb;

  localparam real CLK_PERIOD = 0.709;
  localparam int RST_CYCLES = 32;
  localparam int SETTLE_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic [3:0] scan_out;
  logic score_valid;
  logic [38:0] score;
  logic drain_rvalid;
  logic [127:0] drain_rdata;
  logic message_valid = 1'bx;

  int errors = 0;
  int port_cycle = 0;
  int reset_first = -1;
  int reset_last = -1;
  logic check_state = 1'b0;
  int state_errors;
  int judged_cycles = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  attn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(4'bx),
    .scan_out(scan_out),
    .q_valid(message_valid),
    .q_set(1'bx),
    .q_row(4'bx),
    .q_data(32'bx),
    .iss_valid(message_valid),
    .iss_set(1'bx),
    .iss_row(4'bx),
    .iss_first(1'bx),
    .kv_k(32'bx),
    .kv_v_valid(message_valid),
    .kv_v_sel(1'bx),
    .kv_v(32'bx),
    .score_valid(score_valid),
    .score(score),
    .prob_valid(message_valid),
    .prob_set(1'bx),
    .prob_row(4'bx),
    .prob_first(1'bx),
    .prob_v_sel(1'bx),
    .prob_p(8'bx),
    .prob_shift(8'bx),
    .drain_valid(message_valid),
    .drain_set(1'bx),
    .drain_row(4'bx),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata)
  );

  attn_tile_reset_state u_state (
    .check(check_state),
    .errors(state_errors)
  );

  task automatic fail(input string message);
    $error("reset: %s", message);
    errors++;
  endtask

  // rst_n low in port cycles a to b: score_valid and drain_rvalid low in a+3 to
  // b+3. From a+3 on, every control output is known in every cycle. scan_out
  // carries chain data, read only in the shift mode, where the scan shift
  // check follows it.
  always @(posedge clk) begin
    port_cycle++;
    if (reset_first >= 0 && port_cycle >= reset_first + 3 && (reset_last < 0 || port_cycle <= reset_last + 3)
        && (score_valid !== 1'b0 || drain_rvalid !== 1'b0)) begin
      fail($sformatf("score_valid %b, drain_rvalid %b in port cycle %0d of the reset", score_valid, drain_rvalid, port_cycle));
    end
    if (reset_first >= 0 && port_cycle >= reset_first + 3) begin
      judged_cycles++;
      if ($isunknown({score_valid, drain_rvalid})) begin
        fail($sformatf("control output unknown in port cycle %0d: score_valid %b drain_rvalid %b",
                       port_cycle, score_valid, drain_rvalid));
      end
      if ((score_valid === 1'b1 && $isunknown(score)) || (drain_rvalid === 1'b1 && $isunknown(drain_rdata))) begin
        fail($sformatf("data output unknown with its valid in port cycle %0d", port_cycle));
      end
    end
  end

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    message_valid = 1'b0;
    reset_first = port_cycle + 1;
    repeat (RST_CYCLES) @(negedge clk);
    reset_last = port_cycle;
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_state = 1'b1;
    @(negedge clk);
    check_state = 1'b0;
    errors += state_errors;
    repeat (20) @(negedge clk);
    if (score_valid !== 1'b0 || drain_rvalid !== 1'b0) begin
      fail($sformatf("score_valid %b, drain_rvalid %b with no message sent", score_valid, drain_rvalid));
    end
    if ($isunknown(score) || $isunknown(drain_rdata)) begin
      $display("reset: data outputs unknown until their first valid: %s%s",
               $isunknown(score) ? "score " : "", $isunknown(drain_rdata) ? "drain_rdata" : "");
    end
    $display("reset: control outputs judged in %0d port cycles", judged_cycles);
    $display("reset: %0d errors", errors);
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #10us;
    fail("watchdog expired");
    $display("RESET FAIL");
    $finish;
  end

endmodule
