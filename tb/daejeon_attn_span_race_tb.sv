`timescale 1ns/1ps

// Top testbench for register writes that race rows on the ingress
module daejeon_attn_span_race_tb;

  localparam int COMMANDS = 4096;
  localparam int EXPECTED = 1024;
  localparam real PCLK_NS = 5.0;
  localparam int RST_MIN_CLK = 32;
  localparam int PRESET_MIN_PCLK = 8;

  // commands as in daejeon_attn_tb
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_ROW = 8'h03;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h05;
  localparam logic [7:0] OP_WAIT_ROWS = 8'h06;
  localparam logic [7:0] OP_WAIT_CLK = 8'h07;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h08;

  // racing write
  localparam logic [7:0] OP_RACE_START = 8'h20;
  localparam logic [7:0] OP_RACE_END = 8'h21;

  // expected row flag: the row depends on the outcome of its race
  localparam int FLAG_RACE = 374;

  // clocks
  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #1.237;
    forever begin
      #(PCLK_NS / 2.0);
      pclk = ~pclk;
    end
  end

  // ports
  logic         rst_n;
  logic         presetn;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic [63:0]  in_tdata;
  logic [20:0]  in_tuser;
  logic         in_tlast;
  logic         in_tvalid;
  logic         in_tready;
  logic [255:0] out_tdata;
  logic [82:0]  out_tuser;
  logic         out_tlast;
  logic         out_tvalid;
  logic         out_tready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  daejeon_attn dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_tdata(in_tdata),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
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

  attn_stream_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(in_tdata),
    .tuser(in_tuser),
    .tlast(in_tlast),
    .tvalid(in_tvalid),
    .tready(in_tready)
  );

  attn_stream_sink u_sink (
    .clk(clk),
    .rst_n(rst_n),
    .tdata(out_tdata),
    .tuser(out_tuser),
    .tlast(out_tlast),
    .tvalid(out_tvalid),
    .tready(out_tready)
  );

  attn_apb_master u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // vectors: expected rows with every racing write taken, and with every one refused
  logic [127:0] commands [COMMANDS];
  logic [383:0] taken_rows [EXPECTED];
  logic [383:0] refused_rows [EXPECTED];

  string test_name;
  string cases;
  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 200000;
  int unsigned cursor = 0;
  int unsigned expected_total = 0;

  // outcome of the race in progress
  bit race_decided = 1;
  bit race_refused = 0;
  int unsigned races_taken = 0;
  int unsigned races_refused = 0;
  int unsigned racing_rows = 0;
  string outcomes = "";

  task automatic fail(input string message);
    $error("%s", message);
    errors = errors + 1;
  endtask

  // row elements from the xorshift sequence of the row's seed, as in daejeon_attn_tb
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [15:0] element(input logic [31:0] random, input logic [7:0] shape);
    logic [7:0] exponent;
    case (shape)
      8'd1: exponent = 8'd106 + 8'(random[28:24]);
      8'd2: exponent = 8'd118 + 8'(random[29:28]);
      8'd3: return random[15:0];
      default: exponent = 8'd124 + 8'(random[29:28]);
    endcase
    return {random[31], exponent, random[6:0]};
  endfunction

  task automatic push_row(input logic [127:0] command);
    logic [31:0] state;
    logic [63:0] data;
    logic [20:0] user;
    user = {command[108], command[87:72], command[107:106], command[105:104]};
    state = command[71:40];
    for (int beat = 0; beat < 16; beat++) begin
      for (int e = 0; e < 4; e++) begin
        state = next_random(state);
        data[16*e +: 16] = element(state, command[119:112]);
      end
      u_source.push(data, user, beat == 15);
    end
  endtask

  // A racing row stays in the sink's queue until its write has ended, so
  // that it is compared with the row of the outcome that the write reports.
  always @(posedge clk) begin
    cycle = cycle + 1;
    while (u_sink.row_user.size() > 0 && !(cursor < expected_total && taken_rows[cursor][FLAG_RACE] && !race_decided)) begin
      logic [82:0] user;
      logic [255:0] signature;
      logic [383:0] want;
      string outcome;
      user = u_sink.row_user.pop_front();
      signature = u_sink.row_signature.pop_front();
      void'(u_sink.row_cycle.pop_front());
      if (cursor >= expected_total) begin
        fail($sformatf("egress: row with tuser %021h not expected (%0d rows expected)", user, expected_total));
      end else begin
        want = taken_rows[cursor];
        outcome = "with no race";
        if (want[FLAG_RACE]) begin
          racing_rows = racing_rows + 1;
          outcome = race_refused ? "after a refused write" : "after a taken write";
          if (!refused_rows[cursor][FLAG_RACE]) begin
            fail($sformatf("bench: no row for a refused write at row %0d", cursor));
          end else if (race_refused) begin
            want = refused_rows[cursor];
          end
        end
        if (user !== want[338:256]) begin
          fail($sformatf("egress: row %0d tuser %021h, expected %021h %s (error %b position %0d head %0d l %08h m %08h)",
                         cursor, user, want[338:256], outcome, want[338], want[337:322], want[321:320], want[319:288],
                         want[287:256]));
        end
        for (int beat = 0; beat < 8; beat++) begin
          if (signature[32*beat +: 32] !== want[32*beat +: 32]) begin
            fail($sformatf("egress: row %0d (position %0d head %0d) beat %0d differs from the model %s", cursor,
                           want[337:322], want[321:320], beat, outcome));
          end
        end
        cursor = cursor + 1;
      end
    end
  end

  // watchdog
  initial begin
    #1;
    while (cycle < watchdog_cycles) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: %0d cycles, %0d of %0d rows seen", cycle, cursor, expected_total));
    $display("BENCH FAIL");
    $finish;
  end

  // command helpers
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error, input bit check);
    bit got;
    u_apb.write(address, data, got);
    if (check && got !== error) begin
      fail($sformatf("apb: write 0x%08h to 0x%03h ended with pslverr %b, expected %b", data, address, got, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask, input bit error);
    bit got;
    logic [31:0] data;
    u_apb.read(address, data, got);
    if (got !== error) begin
      fail($sformatf("apb: read of 0x%03h ended with pslverr %b, expected %b", address, got, error));
    end else if (!got && ((data & mask) !== (want & mask))) begin
      fail($sformatf("apb: read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", address, data, want, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] want, input logic [31:0] mask, input longint unsigned limit);
    bit got;
    logic [31:0] data;
    longint unsigned start;
    start = u_apb.cycle;
    data = '0;
    got = 1;
    while (got || ((data & mask) !== (want & mask))) begin
      if (u_apb.cycle - start > limit) begin
        fail($sformatf("status: 0x%08h (pslverr %b) after %0d pclk cycles, waiting for 0x%08h under mask 0x%08h", data, got, limit, want, mask));
        return;
      end
      u_apb.read(12'h004, data, got);
    end
  endtask

  task automatic wait_rows(input int unsigned count, input longint unsigned limit);
    longint unsigned start;
    start = cycle;
    while (cursor < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("egress: %0d of %0d rows after %0d cycles", cursor, count, limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_ingress(input longint unsigned limit);
    longint unsigned start;
    start = cycle;
    while (!u_source.empty()) begin
      if (cycle - start > limit) begin
        fail($sformatf("ingress: %0d beats still queued after %0d cycles", u_source.queued(), limit));
        return;
      end
      @(posedge clk);
    end
  endtask

  // The write has ended: PSLVERR says which row set applies, and the
  // register must read the new value if it was taken and the old one if not.
  task automatic race_end(input logic [11:0] address, input logic [31:0] new_value, input logic [31:0] old_value);
    logic [31:0] data;
    logic [31:0] want;
    bit got;
    u_apb.finish(data, got);
    if (u_apb.abandoned) begin
      fail($sformatf("apb: racing write to 0x%03h abandoned", address));
    end
    race_refused = got;
    race_decided = 1;
    if (got) begin
      races_refused = races_refused + 1;
      outcomes = {outcomes, "r"};
    end else begin
      races_taken = races_taken + 1;
      outcomes = {outcomes, "t"};
    end
    want = got ? old_value : new_value;
    u_apb.read(address, data, got);
    if (got) begin
      fail($sformatf("apb: read of 0x%03h ended with pslverr", address));
    end else if (data !== want) begin
      fail($sformatf("apb: read of 0x%03h gave 0x%08h, expected 0x%08h after a write that ended with pslverr %b",
                     address, data, want, race_refused));
    end
  endtask

  // run the commands
  initial begin
    int index;
    logic [127:0] command;
    logic [7:0] op;
    bit ended;
    string prefix;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "span_q";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = {OP_END, 120'h0};
    end
    for (int i = 0; i < EXPECTED; i++) begin
      taken_rows[i] = '0;
      refused_rows[i] = '0;
    end
    prefix = {cases, "/race_", test_name};
    $readmemh({prefix, "_cmd.hex"}, commands);
    $readmemh({prefix, "_exp.hex"}, taken_rows);
    $readmemh({prefix, "_alt.hex"}, refused_rows);
    for (int i = 0; i < COMMANDS; i++) begin
      if (commands[i][127:120] == OP_END) begin
        expected_total = commands[i][103:72];
        break;
      end
    end
    if (expected_total == 0) begin
      fail($sformatf("bench: no commands or no rows in %s_cmd.hex", prefix));
    end

    // power-up reset of both domains
    fork
      begin
        repeat (RST_MIN_CLK) @(posedge clk);
        u_source.reset_release();
      end
      begin
        repeat (PRESET_MIN_PCLK) @(posedge pclk);
        u_apb.reset_release();
      end
    join
    repeat (20) @(posedge clk);

    index = 0;
    ended = 0;
    while (!ended) begin
      command = commands[index];
      op = command[127:120];
      index = index + 1;
      case (op)
        OP_END: begin
          ended = 1;
        end
        OP_APB_WRITE: begin
          apb_write(command[115:104], command[103:72], command[0], !command[1]);
        end
        OP_APB_READ: begin
          apb_read(command[115:104], command[103:72], command[71:40], command[0]);
        end
        OP_ROW: begin
          push_row(command);
        end
        OP_WAIT_INGRESS: begin
          wait_ingress(command[39:8]);
        end
        OP_WAIT_ROWS: begin
          wait_rows(command[103:72], command[39:8]);
        end
        OP_WAIT_CLK: begin
          repeat (command[39:8]) @(posedge clk);
        end
        OP_WAIT_STATUS: begin
          wait_status(command[103:72], command[71:40], command[39:8]);
        end
        OP_RACE_START: begin
          race_decided = 0;
          u_apb.start(1, command[115:104], command[103:72]);
        end
        OP_RACE_END: begin
          race_end(command[115:104], command[103:72], command[71:40]);
        end
        default: begin
          fail($sformatf("bench: unknown command %02h at %0d", op, index - 1));
          ended = 1;
        end
      endcase
    end

    // nothing more may leave
    repeat (commands[index - 1][39:8] + 200) @(posedge clk);
    if (cursor != expected_total) begin
      fail($sformatf("egress: %0d of %0d expected rows seen", cursor, expected_total));
    end
    if (u_sink.row_beats() != 0) begin
      fail($sformatf("egress: a row stopped after %0d beats", u_sink.row_beats()));
    end
    if (!u_source.empty()) begin
      fail($sformatf("ingress: %0d beats never taken", u_source.queued()));
    end
    errors = errors + u_sink.errors + u_apb.errors;
    $display("%s: %0d racing writes taken and %0d refused, %0d racing rows", test_name, races_taken, races_refused, racing_rows);
    $display("%s: outcome by try (t taken, r refused) %s", test_name, outcomes);
    $display("%s: %0d rows received, %0d expected rows passed, %0d cycles", test_name, u_sink.rows_done, cursor, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
