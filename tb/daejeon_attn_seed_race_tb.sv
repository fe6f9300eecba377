`timescale 1ns/1ps

// Top testbench for seed table accesses that race a row's reseed decision
module daejeon_attn_seed_race_tb;

  parameter int RESIDENT_ROWS = 12;

  localparam int COMMANDS = 16384;
  localparam int EXPECTED = 2048;
  localparam int SWEEPS = 16;
  localparam real PCLK_NS = 5.0;
  localparam int RST_MIN_CLK = 32;
  localparam int PRESET_MIN_PCLK = 8;
  localparam longint unsigned WATCHDOG_CYCLES = 1500000;

  // commands as in daejeon_attn_tb
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_APB_WRITE = 8'h01;
  localparam logic [7:0] OP_APB_READ = 8'h02;
  localparam logic [7:0] OP_ROW = 8'h03;
  localparam logic [7:0] OP_WAIT_INGRESS = 8'h05;
  localparam logic [7:0] OP_WAIT_ROWS = 8'h06;
  localparam logic [7:0] OP_WAIT_CLK = 8'h07;
  localparam logic [7:0] OP_WAIT_STATUS = 8'h08;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h09;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h0a;
  localparam logic [7:0] OP_SINK_PATTERN = 8'h0c;
  localparam logic [7:0] OP_WAIT_PCLK = 8'h17;

  // seed races
  localparam logic [7:0] OP_POINT = 8'h30;
  localparam logic [7:0] OP_PCLK_SHIFT = 8'h31;
  localparam logic [7:0] OP_SEED_START = 8'h32;
  localparam logic [7:0] OP_SEED_END = 8'h33;
  localparam logic [7:0] OP_PRESET_READ = 8'h34;
  localparam logic [7:0] OP_READ_END = 8'h35;
  localparam logic [7:0] OP_ROW_AFTER = 8'h36;

  // flags of OP_SEED_END beside write (bit 0) and recover (bit 1)
  localparam logic [7:0] END_REGISTER = 8'h04;
  localparam logic [7:0] END_REFUSED = 8'h08;

  // clocks
  real period_ns;
  real pclk_shift_ns = 0.0;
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

  // a shift stretches one half period of pclk
  initial begin
    real delay;
    #1.237;
    forever begin
      delay = PCLK_NS / 2.0 + pclk_shift_ns;
      pclk_shift_ns = 0.0;
      #(delay);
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
  int unsigned cursor = 0;
  int unsigned expected_total = 0;

  // sweep point in progress and the outcome of each seed access by sweep
  // (. ended without PSLVERR, e with PSLVERR, H not ended in time)
  int unsigned sweep = 0;
  int unsigned offset = 0;
  int unsigned sweeps_seen = 0;
  string outcomes [SWEEPS];
  string register_outcomes [SWEEPS];
  bit free_taken [SWEEPS];
  bit free_other [SWEEPS];
  bit free_seen [SWEEPS];
  int unsigned registers_taken = 0;
  int unsigned registers_refused = 0;
  int unsigned accesses_taken = 0;
  int unsigned accesses_refused = 0;
  int unsigned accesses_hung = 0;
  int unsigned longest_access = 0;
  int unsigned register_reads = 0;
  longint unsigned access_start = 0;

  // A failure is reported by $display, because Verilator stops at the first
  // $error and the bench must go on to its verdict.
  task automatic fail(input string message);
    $display("ERROR: %s (sweep %0d offset %0d, %0t)", message, sweep, offset, $time);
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

  // compare each row the sink assembles with the next expected row
  always @(posedge clk) begin
    cycle = cycle + 1;
    while (u_sink.row_user.size() > 0) begin
      logic [82:0] user;
      logic [255:0] signature;
      logic [383:0] want;
      user = u_sink.row_user.pop_front();
      signature = u_sink.row_signature.pop_front();
      void'(u_sink.row_cycle.pop_front());
      if (cursor >= expected_total) begin
        fail($sformatf("egress: row with tuser %021h not expected (%0d rows expected)", user, expected_total));
      end else begin
        want = expected[cursor];
        if (user !== want[338:256]) begin
          fail($sformatf("egress: row %0d tuser %021h, expected %021h (error %b position %0d head %0d l %08h m %08h)",
                         cursor, user, want[338:256], want[338], want[337:322], want[321:320], want[319:288],
                         want[287:256]));
        end
        for (int beat = 0; beat < 8; beat++) begin
          if (signature[32*beat +: 32] !== want[32*beat +: 32]) begin
            fail($sformatf("egress: row %0d (position %0d head %0d) beat %0d data %064h differs from the model", cursor,
                           want[337:322], want[321:320], beat, u_sink.beat_data[beat]));
          end
        end
        cursor = cursor + 1;
      end
    end
  end

  // watchdog
  initial begin
    #1;
    while (cycle < WATCHDOG_CYCLES) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: %0d cycles, %0d of %0d rows seen", cycle, cursor, expected_total));
    $display("BENCH FAIL %s: watchdog", test_name);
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

  // the access in flight ends, is abandoned, or the limit (pclk cycles from its start) runs out
  task automatic wait_access(input longint unsigned limit);
    while (!u_apb.done && !u_apb.abandoned && (u_apb.cycle - access_start < limit)) begin
      @(posedge pclk);
    end
  endtask

  // The source and the master act on a release at their next rising edge. It
  // is queued at a falling edge, so that it can never be taken at the rising
  // edge in whose time step it was queued, which would cut a reset short.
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
          @(negedge clk);
          u_source.reset_release();
          u_sink.abandon_row();
        end
      end
      begin
        if (which[1]) begin
          @(negedge pclk);
          u_apb.reset_release();
        end
      end
    join
  endtask

  // A seed access that has not ended holds every later access, so rst_n ends
  // it (with PSLVERR) and the commands go on from the next sweep point.
  task automatic recover();
    u_source.reset_assert();
    rst_assert_cycle = cycle;
    u_source.flush();
    u_sink.abandon_row();
    access_start = u_apb.cycle;
    wait_access(20);
    if (!u_apb.done) begin
      fail("apb: the hung seed access did not end after rst_n fell");
    end
    reset_release(1, RST_MIN_CLK);
  endtask

  // presetn low for exactly the given pclk cycles, with a read queued for the
  // first cycle after it
  task automatic preset_read(input logic [11:0] address, input int unsigned low_cycles);
    @(posedge pclk);
    u_apb.reset_assert();
    repeat (low_cycles - 1) @(posedge pclk);
    @(negedge pclk);
    u_apb.start(0, address, 32'h0);
    u_apb.reset_release();
    access_start = u_apb.cycle;
  endtask

  // A register write is counted apart from the seed accesses. A seed access
  // flagged refused must end with PSLVERR, and the others may end either way.
  task automatic seed_end(input logic [11:0] address, input logic [31:0] want, input logic [7:0] flags,
                          input longint unsigned limit, output bit hung);
    string access;
    bit write;
    bit recover_hang;
    bit register_access;
    bit must_refuse;
    write = flags[0];
    recover_hang = flags[1];
    register_access = |(flags & END_REGISTER);
    must_refuse = |(flags & END_REFUSED);
    access = register_access ? "register write" : write ? "seed write" : "seed read";
    wait_access(limit);
    hung = 0;
    if (register_access) begin
      if (!u_apb.done) begin
        register_outcomes[sweep] = {register_outcomes[sweep], "H"};
      end else if (u_apb.result_error) begin
        registers_refused = registers_refused + 1;
        register_outcomes[sweep] = {register_outcomes[sweep], "e"};
      end else begin
        registers_taken = registers_taken + 1;
        register_outcomes[sweep] = {register_outcomes[sweep], "."};
      end
    end else begin
      if (!must_refuse) begin
        free_seen[sweep] = 1;
        if (u_apb.done && !u_apb.result_error) begin
          free_taken[sweep] = 1;
        end else begin
          free_other[sweep] = 1;
        end
      end
      if (!u_apb.done) begin
        accesses_hung = accesses_hung + 1;
        outcomes[sweep] = {outcomes[sweep], "H"};
      end else begin
        if (u_apb.result_cycles > longest_access) begin
          longest_access = u_apb.result_cycles;
        end
        if (u_apb.result_error) begin
          accesses_refused = accesses_refused + 1;
          outcomes[sweep] = {outcomes[sweep], "e"};
        end else begin
          accesses_taken = accesses_taken + 1;
          outcomes[sweep] = {outcomes[sweep], "."};
          if (must_refuse) begin
            fail($sformatf("apb: %s of 0x%03h ended without PSLVERR while the RoPE must be closed", access, address));
          end
          if (!write && u_apb.result_data !== want) begin
            fail($sformatf("apb: seed read of 0x%03h gave 0x%08h, expected 0x%08h", address, u_apb.result_data, want));
          end
        end
      end
    end
    if (!u_apb.done) begin
      fail($sformatf("apb: time-out, %s of 0x%03h has not ended %0d pclk cycles after its start", access, address, limit));
      if (recover_hang) begin
        recover();
        hung = 1;
      end
    end
  endtask

  // run the commands
  initial begin
    int index;
    logic [127:0] command;
    logic [7:0] op;
    bit ended;
    bit skipping;
    string file_name;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "seed_hold";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = {OP_END, 120'h0};
    end
    for (int i = 0; i < EXPECTED; i++) begin
      expected[i] = '0;
    end
    for (int i = 0; i < SWEEPS; i++) begin
      outcomes[i] = "";
      register_outcomes[i] = "";
      free_taken[i] = 0;
      free_other[i] = 0;
      free_seen[i] = 0;
    end
    file_name = {cases, "/race_", test_name, "_cmd.hex"};
    $readmemh(file_name, commands);
    $readmemh({cases, "/race_", test_name, "_exp.hex"}, expected);
    for (int i = 0; i < COMMANDS; i++) begin
      if (commands[i][127:120] == OP_END) begin
        expected_total = commands[i][103:72];
        break;
      end
    end
    if (expected_total == 0) begin
      fail($sformatf("bench: no commands or no rows in %s", file_name));
    end

    // power-up reset of both domains, each at its minimum length
    fork
      begin
        repeat (RST_MIN_CLK) @(posedge clk);
        @(negedge clk);
        u_source.reset_release();
      end
      begin
        repeat (PRESET_MIN_PCLK) @(posedge pclk);
        @(negedge pclk);
        u_apb.reset_release();
      end
    join
    repeat (20) @(posedge clk);

    index = 0;
    ended = 0;
    skipping = 0;
    while (!ended) begin
      command = commands[index];
      op = command[127:120];
      index = index + 1;
      if (skipping && op != OP_POINT && op != OP_END) begin
        continue;
      end
      case (op)
        OP_END: begin
          if (skipping) begin
            cursor = command[103:72];
          end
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
        OP_ROW_AFTER: begin
          // queued the given clk cycles after the next falling pclk edge, at
          // which a seed access started next also begins, while the commands go on
          fork
            automatic logic [127:0] delayed = command;
            begin
              @(negedge pclk);
              repeat (delayed[39:8]) @(posedge clk);
              push_row(delayed);
            end
          join_none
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
        OP_SINK_PATTERN: begin
          u_sink.set_pattern(command[119:104], command[103:72], command[71:40]);
        end
        OP_POINT: begin
          // after a hang the rows of the hung point never come
          if (skipping) begin
            cursor = command[103:72];
            skipping = 0;
          end else begin
            wait_rows(command[103:72], 20000);
          end
          sweep = command[71:40];
          offset = command[39:8];
          if (sweep >= SWEEPS) begin
            fail($sformatf("bench: sweep %0d beyond %0d", sweep, SWEEPS));
            ended = 1;
          end else if (sweep + 1 > sweeps_seen) begin
            sweeps_seen = sweep + 1;
          end
        end
        OP_PCLK_SHIFT: begin
          pclk_shift_ns = period_ns * real'(command[39:8]) / 256.0;
        end
        OP_SEED_START: begin
          // starts at the next rising pclk edge, whatever the phase of clk
          @(negedge pclk);
          u_apb.start(command[0], command[115:104], command[103:72]);
          access_start = u_apb.cycle;
        end
        OP_SEED_END: begin
          bit hung;
          seed_end(command[115:104], command[103:72], command[7:0], command[39:8], hung);
          skipping = hung;
        end
        OP_PRESET_READ: begin
          preset_read(command[115:104], command[39:8]);
        end
        OP_READ_END: begin
          wait_access(command[39:8]);
          register_reads = register_reads + 1;
          if (!u_apb.done) begin
            fail($sformatf("apb: time-out, read of 0x%03h after presetn has not ended %0d pclk cycles after its start",
                           command[115:104], command[39:8]));
            reset_assert(2, 0);
            reset_release(2, PRESET_MIN_PCLK);
          end else if (u_apb.result_error !== command[0]) begin
            fail($sformatf("apb: read of 0x%03h after presetn ended with pslverr %b, expected %b", command[115:104],
                           u_apb.result_error, command[0]));
          end else if (!u_apb.result_error && u_apb.result_data !== command[103:72]) begin
            fail($sformatf("apb: read of 0x%03h after presetn gave 0x%08h, expected 0x%08h", command[115:104],
                           u_apb.result_data, command[103:72]));
          end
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

    // A sweep whose free accesses saw one outcome only never met the decision
    // cycle. A sweep of accesses whose outcome is fixed has nothing to cross.
    for (int i = 0; i < sweeps_seen; i++) begin
      $display("%s: sweep %0d outcomes by offset %s", test_name, i, outcomes[i]);
      if (register_outcomes[i].len() > 0) begin
        $display("%s: sweep %0d WINDOW_BASE writes by offset %s", test_name, i, register_outcomes[i]);
      end
      if (outcomes[i].len() == 0 && register_outcomes[i].len() == 0) begin
        fail($sformatf("bench: sweep %0d ended no access", i));
      end else if (free_seen[i] && !(free_taken[i] && free_other[i])) begin
        fail($sformatf("bench: sweep %0d did not cross the reseed decision", i));
      end
    end
    errors = errors + u_sink.errors + u_apb.errors;
    $display("%s: %0d seed accesses ended without PSLVERR, %0d with PSLVERR, %0d timed out; longest %0d pclk cycles",
             test_name, accesses_taken, accesses_refused, accesses_hung, longest_access);
    if (registers_taken + registers_refused > 0) begin
      $display("%s: %0d racing WINDOW_BASE writes ended without PSLVERR, %0d with PSLVERR", test_name, registers_taken,
               registers_refused);
    end
    if (register_reads > 0) begin
      $display("%s: %0d register reads after presetn", test_name, register_reads);
    end
    $display("%s: RESIDENT_ROWS %0d, period %0.3f ns, %0d rows received, %0d expected rows passed, %0d cycles",
             test_name, RESIDENT_ROWS, period_ns, u_sink.rows_done, cursor, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
