`timescale 1ns/1ps

module daejeon_attn_tb;

  parameter int RESIDENT_ROWS = 12;

  localparam int COMMANDS = 16384;
  localparam int EXPECTED = 2048;
  localparam real PCLK_NS = 5.0;
  localparam int RST_MIN_CLK = 32;
  localparam int PRESET_MIN_PCLK = 8;

  // The first reset flop clears in_tready and out_tvalid at the second clk edge
  // after rst_n falls, so the third edge finds them low
  localparam int RESET_ENTRY = 2;

  // commands
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_ROW = 8'h03;
  localparam logic [7:0] OP_BEAT = 8'h04;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h05;
  localparam logic [7:0] OP_WAIT_ROWS = 8'h06;
  localparam logic [7:0] OP_WAIT_CLK = 8'h07;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h08;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h09;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h0a;
  localparam logic [7:0] OP_CUT = 8'h0b;
  localparam logic [7:0] OP_SINK_PATTERN = 8'h0c;
  localparam logic [7:0] OP_SOURCE_PATTERN = 8'h0d;
  localparam logic [7:0] OP_SOURCE_PAUSE = 8'h0e;
  localparam logic [7:0] OP_SOURCE_RESUME = 8'h0f;
  localparam logic [7:0] OP_WAIT_STALL = 8'h10;
  localparam logic [7:0] OP_CHECK_MIDROW = 8'h11;
  localparam logic [7:0] OP_APB_START = 8'h12;
  localparam logic [7:0] OP_WAIT_APB_CYCLE = 8'h13;
  localparam logic [7:0] OP_APB_FINISH = 8'h14;
  localparam logic [7:0] OP_APB_READ_EITHER = 8'h15;
  localparam logic [7:0] OP_SOURCE_FLUSH = 8'h16;
  localparam logic [7:0] OP_WAIT_PCLK = 8'h17;
  localparam logic [7:0] OP_APB_WRITE_EITHER = 8'h18;
  localparam logic [7:0] OP_WAIT_SINK_BEAT = 8'h19;
  localparam logic [7:0] OP_APB_READ_AFTER = 8'h1a;

  // expected row flags
  localparam int FLAG_FIGURE_START = 0;
  localparam int FLAG_FIGURE_BLOCK = 1;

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

  // pclk starts at an odd phase and drifts against clk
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

  // vectors
  logic [127:0] commands [COMMANDS];
  logic [383:0] expected [EXPECTED];

  string test_name;
  string cases;
  int errors = 0;
  longint unsigned cycle = 0;
  longint unsigned watchdog_cycles = 400000;

  // expected rows
  int unsigned cursor = 0;
  int unsigned expected_total = 0;
  bit ended = 0;

  // abort: the row in progress may finish, then the cursor moves on
  bit cut_pending = 0;
  int unsigned cut_target = 0;

  // drain starts by expected row, for the figure
  longint unsigned drain_start [EXPECTED];

  task automatic fail(input string message);
    $error("%s", message);
    errors = errors + 1;
  endtask

  // element e of a generated row, from the xorshift sequence of its seed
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
      // wide: underflow to zero and subnormal, and saturation at 448
      8'd1: exponent = 8'd106 + 8'(random[28:24]);
      // small magnitudes
      8'd2: exponent = 8'd118 + 8'(random[29:28]);
      // any code, Inf and NaN included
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

  // compare each row the sink assembles with the next expected row
  always @(posedge clk) begin
    cycle = cycle + 1;
    while (u_sink.row_user.size() > 0) begin
      logic [82:0] user;
      logic [255:0] signature;
      longint unsigned first;
      logic [383:0] want;
      user = u_sink.row_user.pop_front();
      signature = u_sink.row_signature.pop_front();
      first = u_sink.row_cycle.pop_front();
      if (cursor >= expected_total) begin
        fail($sformatf("egress: row with tuser %021h not expected (%0d rows expected)", user, expected_total));
      end else begin
        want = expected[cursor];
        if (user !== want[338:256]) begin
          fail($sformatf("egress: row %0d tuser %021h, expected %021h (error %b position %0d head %0d l %08h m %08h)",
                         cursor, user, want[338:256], want[338], want[337:322], want[321:320], want[319:288], want[287:256]));
        end
        for (int beat = 0; beat < 8; beat++) begin
          if (signature[32*beat +: 32] !== want[32*beat +: 32]) begin
            fail($sformatf("egress: row %0d (position %0d head %0d) beat %0d data %064h differs from the model", cursor,
                           want[337:322], want[321:320], beat, u_sink.beat_data[beat]));
          end
        end
        drain_start[cursor] = first;
        cursor = cursor + 1;
      end

      // after an abort the started row completes and no other row of the dropped blocks follows
      if (cut_pending) begin
        cut_pending = 0;
        cursor = cut_target;
      end
    end
  end

  // while the reset lasts the streams are quiet
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_cycles = reset_cycles + 1;
      if (reset_cycles > RESET_ENTRY) begin
        if (in_tready !== 1'b0) begin
          fail($sformatf("reset: in_tready %b in reset cycle %0d", in_tready, reset_cycles));
        end
        if (out_tvalid !== 1'b0) begin
          fail($sformatf("reset: out_tvalid %b in reset cycle %0d", out_tvalid, reset_cycles));
        end
      end
    end else begin
      reset_cycles = 0;
      if (in_tready === 1'bx || out_tvalid === 1'bx) begin
        fail("reset: in_tready or out_tvalid unknown outside reset");
      end
    end
  end

  // The APB side enters reset at the second pclk edge after presetn falls, and
  // pready is a flop, so it is low from the fourth edge while presetn stays low.
  int unsigned preset_edges = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0) begin
      preset_edges = preset_edges + 1;
      if (preset_edges >= 4 && apb_pready !== 1'b0) begin
        fail($sformatf("reset: pready %b at pclk edge %0d of presetn low", apb_pready, preset_edges));
      end
    end else begin
      preset_edges = 0;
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
  task automatic wait_clk(input longint unsigned count);
    repeat (count) @(posedge clk);
  endtask

  // pslverr of the last write, for a read whose value depends on it
  bit last_write_error = 0;
  int unsigned writes_taken = 0;
  int unsigned writes_refused = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit error, input bit check);
    bit got;
    u_apb.write(address, data, got);
    last_write_error = got;
    if (check && got !== error) begin
      fail($sformatf("apb: write 0x%08h to 0x%03h ended with pslverr %b, expected %b", data, address, got, error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask, input bit error, input bit check);
    bit got;
    logic [31:0] data;
    u_apb.read(address, data, got);
    if (check && got !== error) begin
      fail($sformatf("apb: read of 0x%03h ended with pslverr %b, expected %b", address, got, error));
    end
    if (!got && ((data & mask) !== (want & mask))) begin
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

  longint unsigned rst_assert_cycle = 0;
  longint unsigned preset_assert_cycle = 0;

  task automatic reset_assert(input logic [7:0] which, input logic [31:0] delay_ps);
    #(real'(delay_ps) / 1000.0);
    if (which[0]) begin
      u_source.reset_assert();
      rst_assert_cycle = cycle;
    end
    if (which[1]) begin
      u_apb.reset_assert();
      preset_assert_cycle = u_apb.cycle;
    end
  endtask

  task automatic reset_release(input logic [7:0] which, input logic [31:0] length);
    if (which[0]) begin
      while (cycle - rst_assert_cycle < length) begin
        @(posedge clk);
      end
    end
    if (which[1]) begin
      while (u_apb.cycle - preset_assert_cycle < length) begin
        @(posedge pclk);
      end
    end
    fork
      begin
        if (which[0]) begin
          u_source.reset_release();
          u_sink.abandon_row();
        end
      end
      begin
        if (which[1]) begin
          u_apb.reset_release();
        end
      end
    join
  endtask

  // figure from the drain starts of the compute-bound blocks
  task automatic report_figures(input longint unsigned first_cycle);
    longint unsigned start;
    longint unsigned stop;
    longint unsigned keys;
    bit started;
    started = 0;
    keys = 0;
    start = 0;
    stop = 0;
    for (int i = 0; i < expected_total; i++) begin
      if (expected[i][372 + FLAG_FIGURE_START]) begin
        start = drain_start[i];
        started = 1;
      end
      if (expected[i][372 + FLAG_FIGURE_BLOCK] && started) begin
        keys = keys + expected[i][355:340];
        stop = drain_start[i];
      end
    end
    if (started && stop > start) begin
      $display("FIGURE macs_per_cycle %0.2f", 128.0 * real'(RESIDENT_ROWS) * real'(keys) / real'(stop - start));
      $display("workload: %0d keys visited in %0d cycles between drain starts", keys, stop - start);
    end else if (test_name == "workload") begin
      fail("workload: no compute-bound blocks to measure");
    end
    $display("FIGURE cycles %0d", cycle - first_cycle);
  endtask

  // run the commands
  initial begin
    int index;
    logic [127:0] command;
    logic [7:0] op;
    string file_name;
    longint unsigned first_cycle;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = {OP_END, 120'h0};
    end
    for (int i = 0; i < EXPECTED; i++) begin
      expected[i] = '0;
      drain_start[i] = 0;
    end
    file_name = {cases, "/top_", test_name, "_cmd.hex"};
    $readmemh(file_name, commands);
    file_name = {cases, "/top_", test_name, "_exp.hex"};
    $readmemh(file_name, expected);
    for (int i = 0; i < COMMANDS; i++) begin
      if (commands[i][127:120] == OP_END) begin
        expected_total = commands[i][103:72];
        break;
      end
    end
    if (expected_total == 0 && commands[0][127:120] == OP_END) begin
      fail($sformatf("bench: no commands in %s", {cases, "/top_", test_name, "_cmd.hex"}));
    end

    // power-up reset of both domains, each at its minimum length
    fork
      begin
        wait_clk(RST_MIN_CLK);
        u_source.reset_release();
      end
      begin
        repeat (PRESET_MIN_PCLK) @(posedge pclk);
        u_apb.reset_release();
      end
    join
    wait_clk(20);
    first_cycle = cycle;

    index = 0;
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
          apb_read(command[115:104], command[103:72], command[71:40], command[0], !command[1]);
        end
        OP_ROW: begin
          push_row(command);
        end
        OP_BEAT: begin
          u_source.push({command[103:72], command[71:40]}, command[28:8], command[0]);
        end
        OP_WAIT_INGRESS: begin
          wait_ingress(command[39:8]);
        end
        OP_WAIT_ROWS: begin
          wait_rows(command[103:72], command[39:8]);
        end
        OP_WAIT_CLK: begin
          wait_clk(command[39:8]);
        end
        OP_WAIT_PCLK: begin
          repeat (command[39:8]) @(posedge pclk);
        end
        OP_WAIT_STATUS: begin
          wait_status(command[103:72], command[71:40], command[39:8]);
        end
        OP_RESET_ASSERT: begin
          reset_assert(command[7:0], command[39:8]);
        end
        OP_RESET_RELEASE: begin
          reset_release(command[7:0], command[39:8]);
        end
        OP_CUT: begin
          if (command[0] && u_sink.row_beats() != 0) begin
            cut_pending = 1;
            cut_target = command[103:72];
          end else begin
            cursor = command[103:72];
            u_sink.abandon_row();
          end
        end
        OP_SINK_PATTERN: begin
          u_sink.set_pattern(command[119:104], command[103:72], command[71:40]);
          u_sink.hold_beat = command[39:8];
        end
        OP_SOURCE_PATTERN: begin
          u_source.set_pattern(command[119:104], command[103:72], command[71:40]);
        end
        OP_SOURCE_PAUSE: begin
          u_source.pause(command[39:8]);
        end
        OP_SOURCE_RESUME: begin
          u_source.resume();
        end
        OP_SOURCE_FLUSH: begin
          u_source.flush();
        end
        OP_WAIT_STALL: begin
          longint unsigned start;
          start = cycle;
          while (u_source.stalled_cycles < command[39:8]) begin
            if (cycle - start > command[71:40]) begin
              fail($sformatf("ingress: no stall of %0d cycles within %0d cycles", command[39:8], command[71:40]));
              break;
            end
            @(posedge clk);
          end
        end
        OP_WAIT_SINK_BEAT: begin
          longint unsigned start;
          start = cycle;
          while (u_sink.row_beats() != command[39:8]) begin
            if (cycle - start > command[71:40]) begin
              fail($sformatf("egress: never held at beat %0d", command[39:8]));
              break;
            end
            @(posedge clk);
          end
        end
        OP_CHECK_MIDROW: begin
          if (command[0] && (u_source.beat_in_row == 0)) begin
            fail("ingress: not inside a row");
          end
          if (command[1] && (u_sink.row_beats() == 0)) begin
            fail("egress: not inside a row");
          end
        end
        OP_APB_START: begin
          u_apb.start(command[2], command[115:104], command[103:72]);
        end
        OP_WAIT_APB_CYCLE: begin
          while (!u_apb.done && !u_apb.abandoned && !(u_apb.phase != 0 && u_apb.transfer_cycle >= command[39:8])) begin
            @(posedge pclk);
          end
        end
        OP_APB_FINISH: begin
          logic [31:0] data;
          bit got;
          u_apb.finish(data, got);
          if (u_apb.request_write) begin
            last_write_error = got;
          end
          if (!u_apb.abandoned && !command[1] && got !== command[0]) begin
            fail($sformatf("apb: access to 0x%03h ended with pslverr %b, expected %b", u_apb.request_address, got, command[0]));
          end
          if (u_apb.abandoned && !command[3]) begin
            fail($sformatf("apb: access to 0x%03h abandoned", u_apb.request_address));
          end
        end
        OP_APB_READ_EITHER: begin
          logic [31:0] data;
          bit got;
          u_apb.read(command[115:104], data, got);
          if (got) begin
            fail($sformatf("apb: read of 0x%03h ended with pslverr", command[115:104]));
          end else if (data !== command[103:72] && data !== command[71:40]) begin
            fail($sformatf("apb: read of 0x%03h gave 0x%08h, expected 0x%08h or 0x%08h", command[115:104], data, command[103:72], command[71:40]));
          end
        end
        OP_APB_WRITE_EITHER: begin
          // a write that may meet a reset: ending with pslverr it must leave the old value
          logic [31:0] data;
          bit got;
          bit read_error;
          u_apb.write(command[115:104], command[103:72], got);
          u_apb.read(command[115:104], data, read_error);
          if (read_error) begin
            fail($sformatf("apb: read-back of 0x%03h ended with pslverr", command[115:104]));
          end else if (!got && data !== command[103:72]) begin
            fail($sformatf("apb: write to 0x%03h accepted but reads 0x%08h", command[115:104], data));
          end else if (got && data !== command[71:40]) begin
            fail($sformatf("apb: write to 0x%03h refused but reads 0x%08h, expected the old 0x%08h", command[115:104], data, command[71:40]));
          end
        end
        OP_APB_READ_AFTER: begin
          // the value that the last write leaves, taken or refused
          logic [31:0] data;
          logic [31:0] want;
          bit got;
          want = last_write_error ? command[71:40] : command[103:72];
          if (last_write_error) begin
            writes_refused = writes_refused + 1;
          end else begin
            writes_taken = writes_taken + 1;
          end
          u_apb.read(command[115:104], data, got);
          if (got) begin
            fail($sformatf("apb: read of 0x%03h ended with pslverr", command[115:104]));
          end else if (data !== want) begin
            fail($sformatf("apb: read of 0x%03h gave 0x%08h, expected 0x%08h after a write that ended with pslverr %b",
                           command[115:104], data, want, last_write_error));
          end
        end
        default: begin
          fail($sformatf("bench: unknown command %02h at %0d", op, index - 1));
          ended = 1;
        end
      endcase
    end

    // nothing more may leave
    wait_clk(commands[index - 1][39:8] + 200);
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
    report_figures(first_cycle);
    if (writes_taken + writes_refused > 0) begin
      $display("%s: %0d racing writes taken and %0d refused", test_name, writes_taken, writes_refused);
    end
    $display("%s: %0d rows received, %0d expected rows passed, %0d cycles", test_name, u_sink.rows_done, cursor, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
