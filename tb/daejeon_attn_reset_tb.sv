`timescale 1ns/1ps

// Both resets from an unknown power-up state, for the minimum lengths that the
// specification gives, then the control outputs, the state that the resets
// clear and the registers' reset values must be known. Handshake inputs are
// unknown until their domain's reset is released, and data inputs stay
// unknown throughout.
module daejeon_attn_reset_tb;

  localparam real CLK_PERIOD = 0.709;
  localparam real PCLK_PERIOD = 5.0;
  localparam int RST_CYCLES = 32;
  localparam int PRESET_CYCLES = 8;
  localparam int SETTLE_PCLK = 16;
  localparam int APB_TIMEOUT = 64;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'bx;
  logic presetn = 1'bx;
  logic [7:0] scan_out;
  logic in_tready;
  logic [255:0] out_tdata;
  logic [82:0] out_tuser;
  logic out_tlast;
  logic out_tvalid;
  logic [11:0] apb_paddr = 'x;
  logic apb_psel = 1'bx;
  logic apb_penable = 1'bx;
  logic in_tvalid = 1'bx;
  logic out_tready = 1'bx;
  logic apb_pwrite = 1'bx;
  logic [31:0] apb_pwdata = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  int errors = 0;
  logic check_state = 1'b0;
  int state_errors;
  bit in_reset_window = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // pclk is asynchronous to clk
  initial begin
    #1.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  daejeon_attn dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'bx),
    .scan_out(scan_out),
    .in_tdata(64'bx),
    .in_tuser(21'bx),
    .in_tlast(1'bx),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .out_tdata(out_tdata),
    .out_tuser(out_tuser),
    .out_tlast(out_tlast),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  daejeon_attn_reset_state u_state (
    .check(check_state),
    .errors(state_errors)
  );

  task automatic fail(input string message);
    $error("reset: %s", message);
    errors++;
  endtask

  // in_tready and out_tvalid low from the third rising edge after rst_n falls
  always @(negedge clk) begin
    if (in_reset_window && (in_tready !== 1'b0 || out_tvalid !== 1'b0)) begin
      fail($sformatf("in_tready %b, out_tvalid %b while rst_n is low", in_tready, out_tvalid));
    end
  end

  // Every control output is known in every cycle once its reset has acted:
  // in_tready and out_tvalid from the third rising edge of clk after rst_n
  // falls, out_tlast from the fourth, since the logic reset clears it one
  // edge after the port reset. pready and pslverr are known from the fourth
  // rising edge of pclk after presetn falls, and pready is low from then until
  // presetn rises. out_tdata and out_tuser are read only with out_tvalid, and
  // prdata only at the end of a read. scan_out carries chain data, read only
  // in the shift mode, where the scan shift check follows it.
  int clk_edges = 0;
  int pclk_edges = 0;
  int judged_clk = 0;
  int judged_pclk = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0 || clk_edges > 0) begin
      clk_edges++;
    end
    if (clk_edges >= 3) begin
      judged_clk++;
      if ($isunknown({in_tready, out_tvalid})) begin
        fail($sformatf("control output unknown at clk edge %0d: in_tready %b out_tvalid %b",
                       clk_edges, in_tready, out_tvalid));
      end
      if (clk_edges >= 4 && $isunknown(out_tlast)) begin
        fail($sformatf("out_tlast unknown at clk edge %0d", clk_edges));
      end
      if (out_tvalid === 1'b1 && $isunknown({out_tdata, out_tuser})) begin
        fail($sformatf("beat data unknown at clk edge %0d", clk_edges));
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 || pclk_edges > 0) begin
      pclk_edges++;
    end
    if (pclk_edges >= 4) begin
      judged_pclk++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        fail($sformatf("control output unknown at pclk edge %0d: pready %b pslverr %b", pclk_edges, apb_pready, apb_pslverr));
      end
      if (presetn === 1'b0 && apb_pready !== 1'b0) begin
        fail($sformatf("pready %b at pclk edge %0d of presetn low", apb_pready, pclk_edges));
      end
    end
  end

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(negedge pclk);
    apb_paddr = address;
    apb_pwrite = 1'b0;
    apb_psel = 1'b1;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    if (apb_pready !== 1'b1) begin
      fail($sformatf("no pready reading %s", name));
    end else if (apb_pslverr !== 1'b0) begin
      fail($sformatf("pslverr %b reading %s", apb_pslverr, name));
    end else if (apb_prdata !== expected) begin
      fail($sformatf("%s reads %h, its reset value is %h", name, apb_prdata, expected));
    end else begin
      $display("reset: %s reads %h", name, apb_prdata);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    apb_pwrite = 1'bx;
  endtask

  initial begin
    // both resets fall together, asynchronously
    #3.0;
    rst_n = 1'b0;
    presetn = 1'b0;

    fork
      begin
        repeat (2) @(posedge clk);
        @(negedge clk);
        in_reset_window = 1;
        repeat (RST_CYCLES - 2) @(posedge clk);
        @(negedge clk);
        in_reset_window = 0;
        rst_n = 1'b1;
        in_tvalid = 1'b0;
        out_tready = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES) @(posedge pclk);
        if (apb_pready !== 1'b0) begin
          fail($sformatf("pready %b while presetn is low", apb_pready));
        end
        @(negedge pclk);
        presetn = 1'b1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
    join

    repeat (SETTLE_PCLK) @(posedge pclk);
    @(negedge clk);
    check_state = 1'b1;
    @(negedge clk);
    check_state = 1'b0;
    errors += state_errors;

    apb_read(12'h000, 32'h0000_0000, "CTRL");
    apb_read(12'h004, 32'h0000_0002, "STATUS");
    apb_read(12'h008, 32'h0000_0000, "WINDOW_BASE");
    apb_read(12'h00c, 32'h0000_0000, "CHUNK_BASE");
    apb_read(12'h010, 32'h0000_0200, "CHUNK_LEN");
    repeat (20) @(posedge clk);

    if (in_tready !== 1'b0) begin
      fail($sformatf("in_tready %b before CTRL.enable is written", in_tready));
    end
    if (out_tvalid !== 1'b0) begin
      fail($sformatf("out_tvalid %b with the egress empty", out_tvalid));
    end
    if ($isunknown({out_tdata, out_tuser})) begin
      $display("reset: beat data unknown until the first beat: %s%s",
               $isunknown(out_tdata) ? "out_tdata " : "", $isunknown(out_tuser) ? "out_tuser" : "");
    end
    $display("reset: control outputs judged at %0d clk and %0d pclk edges", judged_clk, judged_pclk);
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
    #20us;
    fail("watchdog expired");
    $display("RESET FAIL");
    $finish;
  end

endmodule
