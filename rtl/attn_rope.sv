// Rotary embedding and conversion to E4M3. Each Q or K row picks its rule on the
// first beat (reuse, reseed at a multiple of 64, step, or sequencing error), and
// every beat then carries pairs 2b and 2b+1 through the recurrence step and the
// rotation, so that one beat leaves per cycle. A reseed reads the 32 seed words of
// the window entry through the single SRAM port and holds the first beat until
// the last pair can be bypassed into the read of beat 15. The whole pipeline,
// the seed reads and the state writes advance together on one enable, so a stall
// from the consumer never reorders a step write against a seed write.
module attn_rope (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               beat_valid,
  output logic               beat_take,
  input  logic [63:0]        beat_data,
  input  logic [1:0]         beat_kind,
  input  logic [15:0]        beat_position,
  input  logic [1:0]         beat_head,
  input  logic               beat_pass_end,
  input  logic [3:0]         beat_index,
  input  logic               beat_bad,

  input  logic               ctrl_abort,
  input  logic [15:0]        window_base,
  input  logic               window_base_written,
  input  logic [64*18-1:0]   step_values,

  input  logic               seed_req,
  input  logic               seed_write,
  input  logic [8:0]         seed_word,
  input  logic [17:0]        seed_wdata,
  output logic               seed_ack,
  output logic [17:0]        seed_rdata,

  output logic               rope_open,
  output logic               rope_empty,
  output logic               status_window_wait,
  output logic               err_nan,
  output logic               err_rope_sequence,

  output logic               conv_valid,
  input  logic               conv_ready,
  output logic [1:0]         conv_kind,
  output logic [15:0]        conv_position,
  output logic [1:0]         conv_head,
  output logic               conv_pass_end,
  output logic [3:0]         conv_beat,
  output logic [31:0]        conv_data,
  output logic               conv_bad
);

  localparam int STAGES = 12;
  localparam int HEADER_W = 26;
  localparam logic [1:0] KIND_V = 2'd2;
  localparam logic [17:0] ONE = 18'h10000;

  typedef enum logic [1:0] {
    ROW_START,
    ROW_BEATS,
    ROW_RESEED,
    ROW_WAIT
  } row_state_t;

  typedef enum logic [1:0] {
    SEED_IDLE,
    SEED_READ,
    SEED_CAPTURE,
    SEED_FINISH
  } seed_state_t;

  logic advance;
  logic skid_valid;

  // The consumer's ready comes from a flop, so one skid entry is enough and
  // the pipeline enable is a flop too.
  assign advance = !skid_valid;

  // ---------------------------------------------------------------------------
  // recurrence state
  logic [17:0] state_cos [2][32];
  logic [17:0] state_sin [2][32];
  logic        state_valid [2];
  logic [15:0] state_position [2];

  // ---------------------------------------------------------------------------
  // row rule on the first beat
  row_state_t  row_state;
  logic        row_is_v;
  logic        row_stream;
  logic        row_step;
  logic        row_zero;
  logic        row_error;
  logic        release_pending;

  logic        head_stream;
  logic        head_is_v;
  logic        head_reuse;
  logic        head_boundary;
  logic        head_next;
  // both operands are multiples of 64 here, so the low six bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] window_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_in_window;
  logic [2:0]  head_entry;

  logic [5:0]  sequence_count;
  logic        sequence_stream;
  logic [2:0]  sequence_entry;
  logic        sequence_free;
  seed_state_t seed_state;
  logic        reseed_blocked;

  logic        decide;
  logic        start_reseed;
  logic        enter_wait;
  logic        evaluate_release;
  logic        take_first;
  logic        take_next;
  logic        rule_step;
  logic        rule_error;
  logic        rule_zero;
  logic        beat_stream;
  logic        beat_is_v;

  assign head_stream = beat_kind[0];
  assign head_is_v = (beat_kind == KIND_V);
  assign head_reuse = state_valid[head_stream] & (beat_position == state_position[head_stream]);
  assign head_boundary = (beat_position[5:0] == 6'd0);
  assign head_next = state_valid[head_stream] & ({1'b0, beat_position} == {1'b0, state_position[head_stream]} + 17'd1);
  assign window_difference = {1'b0, beat_position} - {1'b0, window_base};
  assign head_in_window = !window_difference[16] & (window_difference[15:9] == 7'd0);
  assign head_entry = window_difference[8:6];

  assign sequence_free = (sequence_count == 6'd0) | (sequence_count == 6'd33);
  assign reseed_blocked = seed_req | (seed_state != SEED_IDLE) | !sequence_free;

  // the first beat waits at the FIFO head while a reseed runs or waits
  assign decide = advance & beat_valid & !ctrl_abort & (row_state == ROW_START);
  assign evaluate_release = advance & beat_valid & !ctrl_abort & (row_state == ROW_WAIT)
                          & (window_base_written | release_pending) & !reseed_blocked;

  assign start_reseed = (decide & !head_is_v & !head_reuse & head_boundary & head_in_window & !reseed_blocked)
                      | (evaluate_release & head_in_window);
  assign enter_wait = decide & !head_is_v & !head_reuse & head_boundary & !head_in_window;

  assign take_first = decide & (head_is_v | head_reuse | !head_boundary);
  assign take_next = advance & beat_valid & !ctrl_abort
                   & ((row_state == ROW_BEATS)
                     | ((row_state == ROW_RESEED) & ((sequence_count >= 6'd18) | (sequence_count == 6'd0))));
  assign beat_take = take_first | take_next;

  assign rule_step = !head_is_v & !head_reuse & !head_boundary & head_next;
  assign rule_error = !head_is_v & !head_reuse & !head_boundary & !head_next;
  assign rule_zero = rule_error & !state_valid[head_stream];

  assign beat_stream = take_first ? head_stream : row_stream;
  assign beat_is_v = take_first ? head_is_v : row_is_v;

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      row_state <= ROW_START;
      release_pending <= 1'b0;
    end else begin
      if (take_first) begin
        row_state <= ROW_BEATS;
      end else if (start_reseed) begin
        row_state <= ROW_RESEED;
      end else if (enter_wait) begin
        row_state <= ROW_WAIT;
      end else if (take_next & (beat_index == 4'd15)) begin
        row_state <= ROW_START;
      end else if (take_next) begin
        row_state <= ROW_BEATS;
      end
      if (evaluate_release) begin
        release_pending <= 1'b0;
      end else if ((row_state == ROW_WAIT) & window_base_written) begin
        release_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_first | start_reseed) begin
      row_is_v <= head_is_v;
      row_stream <= head_stream;
      row_step <= rule_step & take_first;
      row_zero <= rule_zero & take_first;
      row_error <= rule_error & take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      state_valid[0] <= 1'b0;
      state_valid[1] <= 1'b0;
    end else if (start_reseed) begin
      state_valid[head_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_reseed | (take_first & rule_step)) begin
      state_position[head_stream] <= beat_position;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_rope_sequence <= 1'b0;
    end else begin
      err_rope_sequence <= take_first & rule_error;
    end
  end

  assign status_window_wait = (row_state == ROW_WAIT);

  // ---------------------------------------------------------------------------
  // seed reads for a reseed
  // Cycle j of a reseed (counted in advancing cycles) reads pair j-1 for j in
  // 1..32, captures pair j-2 into seed_data, and moves it on through two hold
  // registers, so pair j-5 is written into the state. The first beat leaves at
  // j = 18, so beat 15 reads in cycle 34 and takes pair 31 from seed_data; pairs
  // still in the hold registers are bypassed the same way. The second hold keeps
  // every seed write clear of the step writes of the row before.
  logic         sram_access;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [63:0]  sram_write_data;
  logic [63:0]  sram_read_data;

  logic         seed_data_clk;
  logic         seed_data_load;
  logic [63:0]  seed_data;
  logic         data_valid;
  logic [4:0]   data_pair;
  logic         data_stream;
  logic         seed_hold_clk;
  logic         hold_load;
  logic [17:0]  hold_cos;
  logic [17:0]  hold_sin;
  logic         hold_valid;
  logic [4:0]   hold_pair;
  logic         hold_stream;
  logic         late_clk;
  logic         late_load;
  logic [17:0]  late_cos;
  logic [17:0]  late_sin;
  logic         late_valid;
  logic [4:0]   late_pair;
  logic         late_stream;
  logic         sequence_read;
  logic         sequence_capture;
  logic [4:0]   sequence_pair;

  assign sequence_read = advance & (sequence_count >= 6'd1) & (sequence_count <= 6'd32);
  assign sequence_capture = advance & (sequence_count >= 6'd2) & (sequence_count <= 6'd33);
  assign sequence_pair = 5'(sequence_count - 6'd1);

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      sequence_count <= 6'd0;
    end else if (start_reseed) begin
      sequence_count <= 6'd1;
    end else if (advance & (sequence_count == 6'd33)) begin
      sequence_count <= 6'd0;
    end else if (advance & (sequence_count != 6'd0)) begin
      sequence_count <= sequence_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_reseed) begin
      sequence_stream <= head_stream;
      sequence_entry <= head_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      data_valid <= 1'b0;
      hold_valid <= 1'b0;
      late_valid <= 1'b0;
    end else if (advance) begin
      data_valid <= sequence_capture;
      hold_valid <= data_valid;
      late_valid <= hold_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_capture) begin
      data_pair <= 5'(sequence_count - 6'd2);
      data_stream <= sequence_stream;
    end
    if (hold_load) begin
      hold_pair <= data_pair;
      hold_stream <= data_stream;
    end
    if (late_load) begin
      late_pair <= hold_pair;
      late_stream <= hold_stream;
    end
  end

  assign seed_data_load = sequence_capture | (seed_state == SEED_CAPTURE);
  assign hold_load = advance & data_valid;
  assign late_load = advance & hold_valid;

  attn_clock_gate u_gate_seed_data (
    .clk(clk),
    .enable(seed_data_load),
    .test_enable(scan_en),
    .gated_clk(seed_data_clk)
  );

  always_ff @(posedge seed_data_clk) begin
    seed_data <= sram_read_data;
  end

  attn_clock_gate u_gate_seed_hold (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(seed_hold_clk)
  );

  always_ff @(posedge seed_hold_clk) begin
    hold_cos <= seed_data[17:0];
    hold_sin <= seed_data[49:32];
  end

  attn_clock_gate u_gate_seed_late (
    .clk(clk),
    .enable(late_load),
    .test_enable(scan_en),
    .gated_clk(late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_cos <= hold_cos;
    late_sin <= hold_sin;
  end

  // seed table access for the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_state <= SEED_IDLE;
      seed_ack <= 1'b0;
    end else begin
      seed_ack <= 1'b0;
      case (seed_state)
        SEED_IDLE: begin
          if (seed_req & !seed_ack & (sequence_count == 6'd0) & !data_valid) begin
            seed_state <= SEED_READ;
          end
        end
        SEED_READ: begin
          seed_state <= SEED_CAPTURE;
        end
        SEED_CAPTURE: begin
          seed_state <= SEED_FINISH;
        end
        default: begin
          seed_ack <= 1'b1;
          seed_state <= SEED_IDLE;
        end
      endcase
    end
  end

  assign seed_rdata = seed_word[0] ? seed_data[49:32] : seed_data[17:0];

  assign sram_access = sequence_read | (seed_state == SEED_READ) | ((seed_state == SEED_FINISH) & seed_write);
  assign sram_write = (seed_state == SEED_FINISH);
  assign sram_address = (seed_state == SEED_IDLE) ? {sequence_entry, sequence_pair} : seed_word[8:1];
  assign sram_write_data = seed_word[0] ? {seed_data[63:50], seed_wdata, seed_data[31:0]}
                                        : {seed_data[63:18], seed_wdata};

  attn_sram_256x64 u_seed_table (
    .clk(clk),
    .test_enable(scan_en),
    .access(sram_access),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // pipeline valid bits, stage clocks and row headers
  logic [STAGES:1]   stage_valid;
  logic [STAGES:1]   stage_clk;
  logic [HEADER_W-1:0] header [STAGES+1];

  assign header[0] = {beat_kind, beat_position, beat_head, beat_pass_end, beat_index,
                      (beat_index == 4'd15) & (beat_bad | (take_first ? rule_error : row_error))};

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid <= {stage_valid[STAGES-1:1], beat_take};
    end
  end

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    logic stage_enable;

    if (stage == 1) begin : g_first
      assign stage_enable = beat_take;
    end else begin : g_later
      assign stage_enable = advance & stage_valid[stage-1];
    end

    attn_clock_gate u_gate_stage (
      .clk(clk),
      .enable(stage_enable),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );

    logic [HEADER_W-1:0] stage_header;

    always_ff @(posedge stage_clk[stage]) begin
      stage_header <= header[stage-1];
    end

    assign header[stage] = stage_header;
  end

  // ---------------------------------------------------------------------------
  // stage 1: the beat and its rule
  logic [63:0] s1_data;
  logic        s1_stream;
  logic        s1_step;
  logic        s1_zero;
  logic        s1_is_v;
  logic [3:0]  s1_beat;

  always_ff @(posedge stage_clk[1]) begin
    s1_data <= beat_data;
    s1_stream <= beat_stream;
    s1_step <= take_first ? rule_step : row_step;
    s1_zero <= take_first ? rule_zero : row_zero;
    s1_is_v <= beat_is_v;
    s1_beat <= beat_index;
  end

  // state read with the seed bypass
  logic [4:0]  s1_pair [2];
  logic [17:0] s1_cos [2];
  logic [17:0] s1_sin [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      s1_pair[half] = {s1_beat, 1'(half)};
      s1_cos[half] = state_cos[s1_stream][s1_pair[half]];
      s1_sin[half] = state_sin[s1_stream][s1_pair[half]];
      if (late_valid & (late_stream == s1_stream) & (late_pair == s1_pair[half])) begin
        s1_cos[half] = late_cos;
        s1_sin[half] = late_sin;
      end else if (hold_valid & (hold_stream == s1_stream) & (hold_pair == s1_pair[half])) begin
        s1_cos[half] = hold_cos;
        s1_sin[half] = hold_sin;
      end else if (data_valid & (data_stream == s1_stream) & (data_pair == s1_pair[half])) begin
        s1_cos[half] = seed_data[17:0];
        s1_sin[half] = seed_data[49:32];
      end
      if (s1_is_v) begin
        s1_cos[half] = ONE;
        s1_sin[half] = 18'd0;
      end else if (s1_zero) begin
        s1_cos[half] = 18'd0;
        s1_sin[half] = 18'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stage 2: state words of both pairs and the Booth digits of their step words
  // The step words are recoded here, where the stage has room, so that stage 3
  // starts from the digit selects.
  function automatic logic [26:0] booth_digits(input logic [17:0] word);
    logic [18:0] padded;
    logic [2:0]  group;
    padded = {word, 1'b0};
    for (int digit = 0; digit < 9; digit++) begin
      group = padded[2*digit +: 3];
      booth_digits[3*digit] = group[1] ^ group[0];
      booth_digits[3*digit+1] = (group == 3'b011) | (group == 3'b100);
      booth_digits[3*digit+2] = group[2];
    end
  endfunction

  logic [63:0] s2_data;
  logic        s2_stream;
  logic        s2_step;
  logic [3:0]  s2_beat;
  logic [17:0] s2_cos [2];
  logic [17:0] s2_sin [2];
  logic [26:0] s2_step_cos_digits [2];
  logic [26:0] s2_step_sin_digits [2];
  logic [71:0] step_group;

  assign step_group = step_values[s1_beat*72 +: 72];

  always_ff @(posedge stage_clk[2]) begin
    s2_data <= s1_data;
    s2_stream <= s1_stream;
    s2_step <= s1_step;
    s2_beat <= s1_beat;
    for (int half = 0; half < 2; half++) begin
      s2_cos[half] <= s1_cos[half];
      s2_sin[half] <= s1_sin[half];
      s2_step_cos_digits[half] <= booth_digits(step_group[36*half +: 18]);
      s2_step_sin_digits[half] <= booth_digits(step_group[36*half+18 +: 18]);
    end
  end

  // ---------------------------------------------------------------------------
  // stage 3: step sums in carry-save form, modulo 2^34 (the result wraps to 18 bits)
  // Each product has nine radix-4 Booth rows, digit k as {negative, two, one}.
  // A row is the selected multiple of the state word, inverted for a negative
  // digit, with its sign bit flipped so that it needs no extension. The one that
  // completes an inversion goes into a free bit of the next row, and the last
  // digit's one and the constant of the flipped sign bits form a row of their own.
  localparam int STEP_ROWS = 19;
  // Minus the sign constants 2^(18+2k) of both products (k = 0..8), plus the
  // rounding half 2^15 of RNE16, so that stage 5 only adds carries.
  localparam logic [33:0] STEP_CONSTANT_ROW = 34'h8000 - (34'h15555 << 19);

  function automatic logic [9*34-1:0] booth_rows(input logic [17:0] value, input logic [26:0] digits,
                                                 input logic subtract);
    logic [18:0] single;
    logic [18:0] double;
    logic [18:0] multiple;
    logic        negative;
    logic        negative_before;
    logic [33:0] row;
    single = {value[17], value};
    double = {value, 1'b0};
    negative_before = 1'b0;
    for (int digit = 0; digit < 9; digit++) begin
      negative = digits[3*digit+2] ^ subtract;
      multiple = ({19{digits[3*digit]}} & single) | ({19{digits[3*digit+1]}} & double);
      multiple = multiple ^ {19{negative}};
      row = 34'({~multiple[18], multiple[17:0]}) << (2 * digit);
      if (digit > 0) begin
        row[2*digit-2] = negative_before;
      end
      booth_rows[34*digit +: 34] = row;
      negative_before = negative;
    end
  endfunction

  // the last digit's one of both products, and the constant, which has no bits at 16 to 18
  function automatic logic [33:0] booth_last_row(input logic first_negative, input logic second_negative);
    return STEP_CONSTANT_ROW | {16'd0, first_negative & second_negative, first_negative ^ second_negative, 16'd0};
  endfunction

  logic [STEP_ROWS*34-1:0] cos_rows [2];
  logic [STEP_ROWS*34-1:0] sin_rows [2];
  logic [4*34-1:0] cos_partial [2];
  logic [4*34-1:0] sin_partial [2];

  for (genvar half = 0; half < 2; half++) begin : g_step_tree
    assign cos_rows[half] = {booth_last_row(s2_step_cos_digits[half][26], !s2_step_sin_digits[half][26]),
                             booth_rows(s2_sin[half], s2_step_sin_digits[half], 1'b1),
                             booth_rows(s2_cos[half], s2_step_cos_digits[half], 1'b0)};
    assign sin_rows[half] = {booth_last_row(s2_step_sin_digits[half][26], s2_step_cos_digits[half][26]),
                             booth_rows(s2_cos[half], s2_step_sin_digits[half], 1'b0),
                             booth_rows(s2_sin[half], s2_step_cos_digits[half], 1'b0)};

    // four rows are left, and stage 4 takes the last two levels
    attn_csa_tree #(
      .ROWS(STEP_ROWS),
      .WIDTH(34),
      .LEAVE(4)
    ) u_cos_tree (
      .rows(cos_rows[half]),
      .reduced(cos_partial[half])
    );

    attn_csa_tree #(
      .ROWS(STEP_ROWS),
      .WIDTH(34),
      .LEAVE(4)
    ) u_sin_tree (
      .rows(sin_rows[half]),
      .reduced(sin_partial[half])
    );
  end

  logic [4*34-1:0] s3_cos_partial [2];
  logic [4*34-1:0] s3_sin_partial [2];
  logic [63:0] s3_data;
  logic        s3_stream;
  logic        s3_step;
  logic [3:0]  s3_beat;
  logic [17:0] s3_cos [2];
  logic [17:0] s3_sin [2];

  always_ff @(posedge stage_clk[3]) begin
    s3_data <= s2_data;
    s3_stream <= s2_stream;
    s3_step <= s2_step;
    s3_beat <= s2_beat;
    for (int half = 0; half < 2; half++) begin
      s3_cos[half] <= s2_cos[half];
      s3_sin[half] <= s2_sin[half];
      s3_cos_partial[half] <= cos_partial[half];
      s3_sin_partial[half] <= sin_partial[half];
    end
  end

  // ---------------------------------------------------------------------------
  // stage 4: step sums with the rounding half, reduced to two rows. The low 16
  // bits are added for their carry and tie, and the high 18 bits are left to stage 5.
  // The low sum is zero exactly when a ^ b equals (a | b) shifted left by one, which
  // needs no carry chain.
  function automatic logic [1:0] low_carry_tie(input logic [2*34-1:0] rows);
    logic [15:0] first;
    logic [15:0] second;
    logic [16:0] sum;
    first = rows[0 +: 16];
    second = rows[34 +: 16];
    sum = {1'b0, first} + {1'b0, second};
    return {sum[16], (first ^ second) == 16'((first | second) << 1)};
  endfunction

  logic [2*34-1:0] cos_rows_left [2];
  logic [2*34-1:0] sin_rows_left [2];

  for (genvar half = 0; half < 2; half++) begin : g_step_rows
    attn_csa_tree #(
      .ROWS(4),
      .WIDTH(34)
    ) u_cos_rows (
      .rows(s3_cos_partial[half]),
      .reduced(cos_rows_left[half])
    );

    attn_csa_tree #(
      .ROWS(4),
      .WIDTH(34)
    ) u_sin_rows (
      .rows(s3_sin_partial[half]),
      .reduced(sin_rows_left[half])
    );
  end

  logic        s4_cos_carry [2];
  logic        s4_sin_carry [2];
  logic        s4_cos_tie [2];
  logic        s4_sin_tie [2];
  logic [35:0] s4_cos_high [2];
  logic [35:0] s4_sin_high [2];
  logic [63:0] s4_data;
  logic        s4_stream;
  logic        s4_step;
  logic [3:0]  s4_beat;
  logic [17:0] s4_cos [2];
  logic [17:0] s4_sin [2];

  always_ff @(posedge stage_clk[4]) begin
    s4_data <= s3_data;
    s4_stream <= s3_stream;
    s4_step <= s3_step;
    s4_beat <= s3_beat;
    for (int half = 0; half < 2; half++) begin
      s4_cos[half] <= s3_cos[half];
      s4_sin[half] <= s3_sin[half];
      {s4_cos_carry[half], s4_cos_tie[half]} <= low_carry_tie(cos_rows_left[half]);
      {s4_sin_carry[half], s4_sin_tie[half]} <= low_carry_tie(sin_rows_left[half]);
      s4_cos_high[half] <= {cos_rows_left[half][50 +: 18], cos_rows_left[half][16 +: 18]};
      s4_sin_high[half] <= {sin_rows_left[half][50 +: 18], sin_rows_left[half][16 +: 18]};
    end
  end

  // RNE16 of the step
  // The half is already added, so the carry out of the low bits rounds up. A tie
  // leaves the low bits zero after that, and its result is made even.
  logic [17:0] step_cos [2];
  logic [17:0] step_sin [2];

  function automatic logic [17:0] round_step(input logic [35:0] high, input logic carry, input logic tie);
    logic [17:0] rounded;
    rounded = high[0 +: 18] + high[18 +: 18] + {17'd0, carry};
    rounded[0] = rounded[0] & !tie;
    return rounded;
  endfunction

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      step_cos[half] = round_step(s4_cos_high[half], s4_cos_carry[half], s4_cos_tie[half]);
      step_sin[half] = round_step(s4_sin_high[half], s4_sin_carry[half], s4_sin_tie[half]);
    end
  end

  // ---------------------------------------------------------------------------
  // stage 5: cos and sin that rotate this beat, and the step write-back
  logic [63:0] s5_data;
  logic [17:0] s5_value [4];
  logic        s5_stream;
  logic        s5_step;
  logic [3:0]  s5_beat;

  always_ff @(posedge stage_clk[5]) begin
    s5_data <= s4_data;
    s5_stream <= s4_stream;
    s5_step <= s4_step;
    s5_beat <= s4_beat;
    for (int half = 0; half < 2; half++) begin
      s5_value[2*half] <= s4_step ? step_cos[half] : s4_cos[half];
      s5_value[2*half+1] <= s4_step ? step_sin[half] : s4_sin[half];
    end
  end

  // state writes
  logic step_write;

  assign step_write = advance & stage_valid[5] & s5_step;

  for (genvar stream = 0; stream < 2; stream++) begin : g_state_stream
    logic seed_select;
    logic seed_write_here;

    // the data select leaves out advance to keep the enable flop off its wide fanout
    assign seed_select = late_valid & (late_stream == stream);
    assign seed_write_here = advance & seed_select;

    for (genvar pair = 0; pair < 32; pair++) begin : g_state_pair
      logic pair_clk;
      logic pair_write;

      // No step of this stream writes while its reseed does, so one select serves
      assign pair_write = (seed_write_here & (late_pair == pair))
                        | (step_write & (s5_stream == stream) & (s5_beat == 4'(pair / 2)));

      attn_clock_gate u_gate_pair (
        .clk(clk),
        .enable(pair_write),
        .test_enable(scan_en),
        .gated_clk(pair_clk)
      );

      logic [17:0] pair_cos;
      logic [17:0] pair_sin;

      always_ff @(posedge pair_clk) begin
        pair_cos <= seed_select ? late_cos : s5_value[2 * (pair % 2)];
        pair_sin <= seed_select ? late_sin : s5_value[2 * (pair % 2) + 1];
      end

      assign state_cos[stream][pair] = pair_cos;
      assign state_sin[stream][pair] = pair_sin;
    end
  end

  // ---------------------------------------------------------------------------
  // stage 6: normalized cos and sin, unpacked elements
  logic        norm_sign [4];
  logic        norm_zero [4];
  logic [17:0] norm_magnitude [4];
  logic [4:0]  norm_shift [4];
  logic        element_sign [4];
  logic        element_zero [4];
  logic [7:0]  element_significand [4];
  logic [7:0]  element_exponent [4];
  logic        element_nan [4];

  for (genvar index = 0; index < 4; index++) begin : g_unpack
    attn_rope_normalize u_normalize (
      .value(s5_value[index]),
      .sign(norm_sign[index]),
      .zero(norm_zero[index]),
      .magnitude(norm_magnitude[index]),
      .shift(norm_shift[index])
    );

    attn_bf16_unpack u_unpack (
      .value(s5_data[16*index +: 16]),
      .sign(element_sign[index]),
      .zero(element_zero[index]),
      .significand(element_significand[index]),
      .exponent(element_exponent[index]),
      .nan(element_nan[index])
    );
  end

  logic        s6_value_sign [4];
  logic        s6_value_zero [4];
  logic [17:0] s6_value_magnitude [4];
  logic [4:0]  s6_value_shift [4];
  logic        s6_element_sign [4];
  logic        s6_element_zero [4];
  logic [7:0]  s6_element_significand [4];
  logic [7:0]  s6_element_exponent [4];

  always_ff @(posedge stage_clk[6]) begin
    for (int index = 0; index < 4; index++) begin
      s6_value_sign[index] <= norm_sign[index];
      s6_value_zero[index] <= norm_zero[index];
      s6_value_magnitude[index] <= norm_magnitude[index];
      s6_value_shift[index] <= norm_shift[index];
      s6_element_sign[index] <= element_sign[index];
      s6_element_zero[index] <= element_zero[index];
      s6_element_significand[index] <= element_significand[index];
      s6_element_exponent[index] <= element_exponent[index];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_nan <= 1'b0;
    end else begin
      err_nan <= advance & stage_valid[5]
               & (element_nan[0] | element_nan[1] | element_nan[2] | element_nan[3]);
    end
  end

  // ---------------------------------------------------------------------------
  // stage 7: the eight products in carry-save form, value = significand x 2^exponent
  // Product t of pair q: 4q+0 x*cos, 4q+1 y*sin, 4q+2 x*sin, 4q+3 y*cos.
  logic [8*26-1:0]    product_rows [8];
  logic [2*26-1:0]    product_partial [8];
  logic               product_sign [8];
  logic               product_zero [8];
  logic signed [9:0]  product_exponent [8];

  for (genvar pair = 0; pair < 2; pair++) begin : g_product_pair
    for (genvar kind = 0; kind < 4; kind++) begin : g_product
      localparam int ELEMENT = 2 * pair + (((kind == 1) || (kind == 3)) ? 1 : 0);
      localparam int VALUE = 2 * pair + (((kind == 1) || (kind == 2)) ? 1 : 0);
      localparam int INDEX = 4 * pair + kind;

      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_row
        assign product_rows[INDEX][26*bit_index +: 26] = s6_element_significand[ELEMENT][bit_index]
                                                       ? (26'(s6_value_magnitude[VALUE]) << bit_index)
                                                       : 26'd0;
      end

      attn_csa_tree #(
        .ROWS(8),
        .WIDTH(26)
      ) u_product_tree (
        .rows(product_rows[INDEX]),
        .reduced(product_partial[INDEX])
      );

      assign product_sign[INDEX] = s6_element_sign[ELEMENT] ^ s6_value_sign[VALUE];
      assign product_zero[INDEX] = s6_element_zero[ELEMENT] | s6_value_zero[VALUE];
      assign product_exponent[INDEX] = $signed({2'b00, s6_element_exponent[ELEMENT]})
                                     - 10'sd150 - $signed({5'd0, s6_value_shift[VALUE]});
    end
  end

  logic               s7_sign [8];
  logic               s7_zero [8];
  logic [25:0]        s7_sum [8];
  logic [25:0]        s7_carry [8];
  logic signed [9:0]  s7_exponent [8];

  always_ff @(posedge stage_clk[7]) begin
    for (int index = 0; index < 8; index++) begin
      s7_sign[index] <= product_sign[index];
      s7_zero[index] <= product_zero[index];
      s7_sum[index] <= product_partial[index][0 +: 26];
      s7_carry[index] <= product_partial[index][26 +: 26];
      s7_exponent[index] <= product_exponent[index];
    end
  end

  // ---------------------------------------------------------------------------
  // stage 8: products with their leading one at bit 25
  logic               s8_sign [8];
  logic               s8_zero [8];
  logic [25:0]        s8_significand [8];
  logic signed [9:0]  s8_exponent [8];

  always_ff @(posedge stage_clk[8]) begin
    for (int index = 0; index < 8; index++) begin
      logic [25:0] product;
      product = s7_sum[index] + s7_carry[index];
      s8_sign[index] <= s7_sign[index];
      s8_zero[index] <= s7_zero[index];
      s8_significand[index] <= product[25] ? product : (product << 1);
      s8_exponent[index] <= product[25] ? s7_exponent[index] : s7_exponent[index] - 10'sd1;
    end
  end

  // ---------------------------------------------------------------------------
  // stage 9: order the two terms of each output by magnitude
  // Output 2q is x*cos - y*sin, output 2q+1 is x*sin + y*cos.
  logic               s9_sign [4];
  logic               s9_subtract [4];
  logic               s9_zero [4];
  logic               s9_small_zero [4];
  logic [25:0]        s9_big [4];
  logic [25:0]        s9_small [4];
  logic [4:0]         s9_distance [4];
  logic signed [9:0]  s9_exponent [4];

  always_ff @(posedge stage_clk[9]) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      logic [2:0] first;
      logic [2:0] second;
      logic a_sign;
      logic b_sign;
      logic [25:0] a_significand;
      logic [25:0] b_significand;
      logic signed [9:0] a_exponent;
      logic signed [9:0] b_exponent;
      logic a_bigger;
      logic a_later;
      logic signed [9:0] difference;

      first = 3'(4 * (output_index / 2) + ((output_index % 2 == 0) ? 0 : 2));
      second = first + 3'd1;
      a_sign = s8_sign[first];
      b_sign = s8_sign[second] ^ (output_index % 2 == 0);
      a_significand = s8_significand[first];
      b_significand = s8_significand[second];
      a_exponent = s8_exponent[first];
      b_exponent = s8_exponent[second];
      a_bigger = s8_zero[second]
               | (!s8_zero[first] & ((a_exponent > b_exponent)
                                   | ((a_exponent == b_exponent) & (a_significand >= b_significand))));
      // Equal exponents give a distance of 0 either way, so the distance skips
      // the significand compare.
      a_later = s8_zero[second] | (!s8_zero[first] & (a_exponent > b_exponent));
      difference = a_later ? (a_exponent - b_exponent) : (b_exponent - a_exponent);

      s9_sign[output_index] <= a_bigger ? a_sign : b_sign;
      s9_subtract[output_index] <= a_sign ^ b_sign;
      s9_zero[output_index] <= s8_zero[first] & s8_zero[second];
      s9_small_zero[output_index] <= a_bigger ? s8_zero[second] : s8_zero[first];
      s9_big[output_index] <= a_bigger ? a_significand : b_significand;
      s9_small[output_index] <= a_bigger ? b_significand : a_significand;
      s9_distance[output_index] <= (difference > 10'sd31) ? 5'd31 : difference[4:0];
      s9_exponent[output_index] <= a_bigger ? a_exponent : b_exponent;
    end
  end

  // ---------------------------------------------------------------------------
  // stage 10: align the small term, three guard bits and a sticky bit
  logic               s10_sign [4];
  logic               s10_subtract [4];
  logic [28:0]        s10_big [4];
  logic [28:0]        s10_small [4];
  logic signed [9:0]  s10_exponent [4];

  always_ff @(posedge stage_clk[10]) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      logic [60:0] wide;
      logic        sticky;
      wide = {s9_small[output_index], 35'd0} >> s9_distance[output_index];
      sticky = (wide[31:0] != 32'd0);
      s10_sign[output_index] <= s9_sign[output_index];
      s10_subtract[output_index] <= s9_subtract[output_index];
      s10_big[output_index] <= s9_zero[output_index] ? 29'd0 : {s9_big[output_index], 3'd0};
      s10_small[output_index] <= s9_small_zero[output_index] ? 29'd0 : {wide[60:33], wide[32] | sticky};
      s10_exponent[output_index] <= s9_exponent[output_index];
    end
  end

  // ---------------------------------------------------------------------------
  // stage 11: exact sum of the aligned terms, never negative
  logic               s11_sign [4];
  logic [29:0]        s11_sum [4];
  logic signed [9:0]  s11_exponent [4];

  always_ff @(posedge stage_clk[11]) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      s11_sign[output_index] <= s10_sign[output_index];
      s11_sum[output_index] <= s10_subtract[output_index]
                             ? ({1'b0, s10_big[output_index]} - {1'b0, s10_small[output_index]})
                             : ({1'b0, s10_big[output_index]} + {1'b0, s10_small[output_index]});
      s11_exponent[output_index] <= s10_exponent[output_index];
    end
  end

  // ---------------------------------------------------------------------------
  // stage 12: leading one to bit 29
  logic               s12_sign [4];
  logic               s12_zero [4];
  logic [29:0]        s12_magnitude [4];
  logic signed [9:0]  s12_exponent [4];

  always_ff @(posedge stage_clk[12]) begin
    for (int output_index = 0; output_index < 4; output_index++) begin
      logic [4:0] leading;
      leading = 5'd0;
      for (int bit_index = 0; bit_index < 30; bit_index++) begin
        if (s11_sum[output_index][bit_index]) begin
          leading = 5'(bit_index);
        end
      end
      s12_sign[output_index] <= s11_sign[output_index];
      s12_zero[output_index] <= (s11_sum[output_index] == 30'd0);
      s12_magnitude[output_index] <= s11_sum[output_index] << (5'd29 - leading);
      s12_exponent[output_index] <= s11_exponent[output_index] + $signed({5'd0, leading}) - 10'sd3;
    end
  end

  // ---------------------------------------------------------------------------
  // rounding to E4M3, output register and skid entry
  logic [31:0] rounded;

  for (genvar index = 0; index < 4; index++) begin : g_round
    attn_e4m3_round u_round (
      .sign(s12_sign[index]),
      .zero(s12_zero[index]),
      .magnitude(s12_magnitude[index]),
      .exponent(s12_exponent[index]),
      .code(rounded[8*index +: 8])
    );
  end

  logic                out_valid;
  logic                push;
  logic                load_out;
  logic                load_skid;
  logic                out_clk;
  logic                skid_clk;
  logic [HEADER_W-1:0] out_header;
  logic [31:0]         out_data;
  logic [HEADER_W-1:0] skid_header;
  logic [31:0]         skid_data;

  assign push = advance & stage_valid[STAGES];
  assign load_skid = push & out_valid & !conv_ready;
  assign load_out = (!out_valid | conv_ready) & (skid_valid | push);

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_valid & !conv_ready) begin
        skid_valid <= skid_valid | push;
      end else begin
        out_valid <= skid_valid | push;
        skid_valid <= 1'b0;
      end
    end
  end

  attn_clock_gate u_gate_out (
    .clk(clk),
    .enable(load_out),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  attn_clock_gate u_gate_skid (
    .clk(clk),
    .enable(load_skid),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_header <= skid_valid ? skid_header : header[STAGES];
    out_data <= skid_valid ? skid_data : rounded;
  end

  always_ff @(posedge skid_clk) begin
    skid_header <= header[STAGES];
    skid_data <= rounded;
  end

  assign conv_valid = out_valid;
  assign {conv_kind, conv_position, conv_head, conv_pass_end, conv_beat, conv_bad} = out_header;
  assign conv_data = out_data;

  // ---------------------------------------------------------------------------
  // status
  assign rope_empty = (row_state == ROW_START) & (sequence_count == 6'd0) & !data_valid & !hold_valid & !late_valid
                    & (stage_valid == '0) & !out_valid & !skid_valid;
  // A register access to the steps, the seeds or WINDOW_BASE is taken only in a
  // cycle in which no reseed can start: no first beat waits at the input, and a
  // row held in WINDOW_WAIT has no re-evaluation due. A seed access taken then
  // finds the sequence idle and holds every reseed back until it has finished,
  // so it ends within a fixed number of cycles whatever the streams do.
  assign rope_open = (rope_empty & !beat_valid)
                   | ((row_state == ROW_WAIT) & !stage_valid[1] & (sequence_count == 6'd0) & !data_valid
                     & !window_base_written & !release_pending);

endmodule
