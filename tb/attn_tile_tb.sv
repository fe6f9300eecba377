`timescale 1ns/1ps

module attn_tile_tb;

  parameter int RESIDENT_ROWS = 12;

  localparam int RECORD_W = 160;
  localparam int RECORDS = 8192;
  localparam int SCORE_LAT = 5;
  localparam int DRAIN_LAT = 2;

  // record types in bits 159:156
  localparam logic [3:0] REC_CYCLE = 4'h1;
  localparam logic [3:0] REC_SCORE = 4'h2;
  localparam logic [3:0] REC_DRAIN = 4'h3;
  localparam logic [3:0] REC_END = 4'hf;

  // clock
  real period_ns;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.709;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ports
  logic         rst_n;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         q_valid;
  logic         q_set;
  logic [3:0]   q_row;
  logic [31:0]  q_data;
  logic         iss_valid;
  logic         iss_set;
  logic [3:0]   iss_row;
  logic         iss_first;
  logic [31:0]  kv_k;
  logic         kv_v_valid;
  logic         kv_v_sel;
  logic [31:0]  kv_v;
  logic         score_valid;
  logic [38:0]  score;
  logic         prob_valid;
  logic         prob_set;
  logic [3:0]   prob_row;
  logic         prob_first;
  logic         prob_v_sel;
  logic [7:0]   prob_p;
  logic [7:0]   prob_shift;
  logic         drain_valid;
  logic         drain_set;
  logic [3:0]   drain_row;
  logic         drain_rvalid;
  logic [127:0] drain_rdata;

  attn_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .q_valid(q_valid),
    .q_set(q_set),
    .q_row(q_row),
    .q_data(q_data),
    .iss_valid(iss_valid),
    .iss_set(iss_set),
    .iss_row(iss_row),
    .iss_first(iss_first),
    .kv_k(kv_k),
    .kv_v_valid(kv_v_valid),
    .kv_v_sel(kv_v_sel),
    .kv_v(kv_v),
    .score_valid(score_valid),
    .score(score),
    .prob_valid(prob_valid),
    .prob_set(prob_set),
    .prob_row(prob_row),
    .prob_first(prob_first),
    .prob_v_sel(prob_v_sel),
    .prob_p(prob_p),
    .prob_shift(prob_shift),
    .drain_valid(drain_valid),
    .drain_set(drain_set),
    .drain_row(drain_row),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata)
  );

  // vectors
  logic [RECORD_W-1:0] records [RECORDS];
  logic [141:0] stimulus[$];
  logic [38:0] score_expected[$];
  logic [127:0] drain_expected[$];

  // outputs due, by port cycle
  longint unsigned score_due[$];
  longint unsigned drain_due[$];

  string test_name;
  string cases;
  string file_name;
  int errors = 0;
  longint unsigned cycle = 0;
  bit playing = 0;
  bit checking = 0;
  logic [1:0] reset_history = '0;

  // figures
  longint unsigned issues = 0;
  longint unsigned updates = 0;
  longint unsigned scores_seen = 0;
  longint unsigned drains_seen = 0;
  longint unsigned first_issue_cycle = 0;
  longint unsigned last_update_cycle = 0;
  bit issued_any = 0;

  task automatic fail(input string message);
    $error("%s", message);
    errors = errors + 1;
  endtask

  function automatic string show_row(input logic [127:0] data);
    return $sformatf("%08h %08h %08h %08h", data[127:96], data[95:64], data[63:32], data[31:0]);
  endfunction

  // load and split the vector file
  task automatic load();
    bit ended;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    file_name = {cases, "/tile_", test_name, ".hex"};
    for (int i = 0; i < RECORDS; i++) begin
      records[i] = '0;
    end
    $readmemh(file_name, records);
    ended = 0;
    for (int i = 0; i < RECORDS && !ended; i++) begin
      case (records[i][159:156])
        REC_CYCLE: begin
          for (int repeat_count = 0; repeat_count <= int'(records[i][155:144]); repeat_count++) begin
            stimulus.push_back(records[i][141:0]);
          end
        end
        REC_SCORE: begin
          for (int position = 0; position < int'(records[i][155:154]); position++) begin
            score_expected.push_back(records[i][39*position +: 39]);
          end
        end
        REC_DRAIN: begin
          drain_expected.push_back(records[i][127:0]);
        end
        REC_END: begin
          ended = 1;
        end
        default: begin
          fail($sformatf("tile: bad record %0d in %s", i, file_name));
          ended = 1;
        end
      endcase
    end
    if (!ended || stimulus.size() == 0) begin
      fail($sformatf("tile: %s has no end record or no cycles", file_name));
    end
  endtask

  // idle inputs
  task automatic drive_idle();
    q_valid <= 1'b0;
    q_set <= 1'b0;
    q_row <= '0;
    q_data <= '0;
    iss_valid <= 1'b0;
    iss_set <= 1'b0;
    iss_row <= '0;
    iss_first <= 1'b0;
    kv_k <= '0;
    kv_v_valid <= 1'b0;
    kv_v_sel <= 1'b0;
    kv_v <= '0;
    prob_valid <= 1'b0;
    prob_set <= 1'b0;
    prob_row <= '0;
    prob_first <= 1'b0;
    prob_v_sel <= 1'b0;
    prob_p <= '0;
    prob_shift <= '0;
    drain_valid <= 1'b0;
    drain_set <= 1'b0;
    drain_row <= '0;
  endtask

  // one port cycle of stimulus, with rst_n low where bit 141 is set
  task automatic drive(input logic [141:0] line);
    rst_n <= !line[141];
    q_valid <= line[140];
    q_set <= line[139];
    q_row <= line[138:135];
    q_data <= line[134:103];
    iss_valid <= line[102];
    iss_set <= line[101];
    iss_row <= line[100:97];
    iss_first <= line[96];
    kv_k <= line[95:64];
    kv_v_valid <= line[63];
    kv_v_sel <= line[62];
    kv_v <= line[61:30];
    prob_valid <= line[29];
    prob_set <= line[28];
    prob_row <= line[27:24];
    prob_first <= line[23];
    prob_v_sel <= line[22];
    prob_p <= line[21:14];
    prob_shift <= line[13:6];
    drain_valid <= line[5];
    drain_set <= line[4];
    drain_row <= line[3:0];
  endtask

  // outputs of port cycle cycle-1, sampled at this edge
  always @(posedge clk) begin
    longint unsigned port_cycle;
    bit score_now;
    bit drain_now;
    cycle = cycle + 1;
    port_cycle = cycle - 1;
    if (checking) begin
      score_now = (score_due.size() > 0) && (score_due[0] == port_cycle);
      drain_now = (drain_due.size() > 0) && (drain_due[0] == port_cycle);

      // partial scores
      if (score_valid !== score_now) begin
        fail($sformatf("tile: score_valid %b in port cycle %0d, expected %b", score_valid, port_cycle, score_now));
      end
      if (score_now) begin
        void'(score_due.pop_front());
        scores_seen = scores_seen + 1;
        if (score_expected.size() == 0) begin
          fail("tile: more partial scores than the vectors hold");
        end else begin
          if (score !== score_expected[0]) begin
            fail($sformatf("tile: score %010h in port cycle %0d, expected %010h", score, port_cycle, score_expected[0]));
          end
          void'(score_expected.pop_front());
        end
      end

      // drains
      if (drain_rvalid !== drain_now) begin
        fail($sformatf("tile: drain_rvalid %b in port cycle %0d, expected %b", drain_rvalid, port_cycle, drain_now));
      end
      if (drain_now) begin
        void'(drain_due.pop_front());
        drains_seen = drains_seen + 1;
        if (drain_expected.size() == 0) begin
          fail("tile: more drains than the vectors hold");
        end else begin
          if (drain_rdata !== drain_expected[0]) begin
            fail($sformatf("tile: drain %s in port cycle %0d, expected %s", show_row(drain_rdata), port_cycle, show_row(drain_expected[0])));
          end
          void'(drain_expected.pop_front());
        end
      end
    end

    // inputs of port cycle cycle, driven at this edge
    if (playing) begin
      if (stimulus.size() == 0) begin
        drive_idle();
        playing = 0;
      end else begin
        logic [141:0] line;
        bit dropped;
        line = stimulus.pop_front();
        drive(line);

        // two tile flops retime rst_n, and the logic drops every message while in reset
        dropped = reset_history[1];
        reset_history = {reset_history[0], line[141]};

        if (line[102] && !dropped) begin
          score_due.push_back(cycle + SCORE_LAT);
          issues = issues + 1;
          if (!issued_any) begin
            first_issue_cycle = cycle;
            issued_any = 1;
          end
        end
        if (line[29] && !dropped) begin
          updates = updates + 1;
          last_update_cycle = cycle;
        end
        if (line[5] && !dropped) begin
          drain_due.push_back(cycle + DRAIN_LAT);
        end
      end
    end
  end

  // watchdog
  initial begin
    #(period_ns * 200000.0);
    fail("tile: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    load();

    // reset
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    drive_idle();
    repeat (12) @(posedge clk);
    rst_n <= 1'b1;
    repeat (6) @(posedge clk);
    checking = 1;
    repeat (4) @(posedge clk);

    // play the port cycles
    playing = 1;
    wait (!playing);
    repeat (SCORE_LAT + DRAIN_LAT + 4) @(posedge clk);

    // everything expected came
    if (score_due.size() != 0 || score_expected.size() != 0) begin
      fail($sformatf("tile: %0d partial scores never came, %0d expected values unused", score_due.size(), score_expected.size()));
    end
    if (drain_due.size() != 0 || drain_expected.size() != 0) begin
      fail($sformatf("tile: %0d drains never came, %0d expected rows unused", drain_due.size(), drain_expected.size()));
    end

    // 4 score MACs per issue and 4 update MACs per probability, from the first issue to the last update
    if (test_name == "workload" && issued_any) begin
      real window;
      window = real'(last_update_cycle - first_issue_cycle + 1);
      $display("FIGURE macs_per_cycle %0.2f", 4.0 * real'(scores_seen + updates) / window);
      $display("FIGURE cycles %0d", last_update_cycle - first_issue_cycle + 1);
    end
    $display("tile %s: %0d issues, %0d scores and %0d drains checked, %0d updates", test_name, issues, scores_seen, drains_seen, updates);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
