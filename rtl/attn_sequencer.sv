// Block and key sequencing of the engine. Converted Q beats fill the resident
// rows of the loading set and go to their tiles, K and V beats go to the store.
// A closed block is issued key by key, one resident row a cycle and 4P cycles a
// key, and the K and V reads, the softmax tags and the probability broadcast
// are timed around fixed pipeline latencies. Once its last update has retired,
// each block is drained row by row through the egress.
module attn_sequencer
  import attn_pkg::*;
#(
  parameter int RESIDENT_ROWS = 12
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [15:0]           chunk_base,
  input  logic [9:0]            chunk_len,
  input  logic [15:0]           span,
  input  logic                  ctrl_abort,

  // converted stream
  input  logic                  conv_valid,
  output logic                  conv_ready,
  input  logic [1:0]            conv_kind,
  input  logic [15:0]           conv_position,
  input  logic [1:0]            conv_head,
  input  logic                  conv_pass_end,
  input  logic [3:0]            conv_beat,
  input  logic [31:0]           conv_data,
  input  logic                  conv_bad,

  // K and V beats to the store
  output logic                  beat_valid,
  output logic                  beat_value,
  output logic [3:0]            beat_index,
  output logic [15:0]           beat_position,
  output logic                  beat_bad,
  output logic [31:0]           beat_data,
  input  logic                  key_full,
  input  logic                  value_full,
  input  logic [9:0]            stored_count,
  input  logic                  store_idle,

  // store reads
  output logic                  key_read,
  output logic [8:0]            key_read_slot,
  output logic                  value_read,
  output logic [8:0]            value_read_slot,
  output logic                  value_read_sel,
  output logic                  value_read_zero,
  input  logic                  slot_bad,

  // softmax
  output logic                  score_valid,
  output logic [TAG_W-1:0]      score_tag,
  input  logic                  softmax_valid,
  input  logic [7:0]            softmax_p,
  input  logic [7:0]            softmax_shift,
  input  logic [TAG_W-1:0]      softmax_tag,
  output logic                  ml_rd_set,
  output logic [3:0]            ml_rd_row,
  input  logic [31:0]           ml_m,
  input  logic [31:0]           ml_l,

  // egress
  output logic                  drain_request_valid,
  output logic                  drain_request_set,
  output logic [3:0]            drain_request_row,
  output logic                  drain_request_last,
  output logic [82:0]           drain_request_user,
  input  logic                  drain_request_ready,
  input  logic                  drain_done,
  input  logic                  drain_done_set,
  input  logic                  egress_empty,

  // STATUS.idle and chunk start acceptance
  input  logic                  ingress_at_boundary,
  input  logic                  rope_empty,
  output logic                  status_idle,
  output logic                  chunk_start_open,

  // tile ports
  output logic [TILES-1:0]      q_valid,
  output logic [TILES-1:0]      q_set,
  output logic [TILES*4-1:0]    q_row,
  output logic [TILES*32-1:0]   q_data,
  output logic [TILES-1:0]      iss_valid,
  output logic [TILES-1:0]      iss_set,
  output logic [TILES*4-1:0]    iss_row,
  output logic [TILES-1:0]      iss_first,
  output logic [TILES-1:0]      prob_valid,
  output logic [TILES-1:0]      prob_set,
  output logic [TILES*4-1:0]    prob_row,
  output logic [TILES-1:0]      prob_first,
  output logic [TILES-1:0]      prob_v_sel,
  output logic [TILES*8-1:0]    prob_p,
  output logic [TILES*8-1:0]    prob_shift
);

  localparam int ROWS = RESIDENT_ROWS;
  localparam int ROW_W = (ROWS > 8) ? 4 : (ROWS > 4) ? 3 : 2;
  localparam int GROUPS = TILES / 4;

  // The tag meets the score sum at the softmax input.
  localparam int TAG_STAGES = ISS_STAGES + TILE_SCORE_LAT + SCORE_TREE_LAT;

  // V of a key lands at the tiles one cycle before the key's first probability,
  // the latest cycle that the tile accepts. The entry it replaces was last used
  // by the key two before, whose probabilities end at least 4P cycles earlier.
  localparam int PROB_DELAY = TAG_STAGES + SOFTMAX_LAT + PROB_STAGES;
  localparam int VALUE_STAGES = PROB_DELAY - KV_STAGES;

  // Cycles from the end of a block's issue until its rows may be read: the
  // softmax state needs SOFTMAX_LAT + 4 after the last tag, and the first tile
  // drain (three cycles after the request at the earliest) must come
  // TILE_UPDATE_LAT after the last probability.
  localparam int ML_WAIT = TAG_STAGES + SOFTMAX_LAT + 4 - 1;
  localparam int DRAIN_WAIT = PROB_DELAY + TILE_UPDATE_LAT - DRAIN_STAGES - 3;
  localparam int RETIRE_STAGES = (ML_WAIT > DRAIN_WAIT) ? ML_WAIT : DRAIN_WAIT;

  // The next block's Q rows reach the tiles at least two cycles after the
  // last issue of the block that used their set.
  localparam int FREE_STAGES = ISS_STAGES + 2 - Q_STAGES;

  // the issue leaves from this stage of the tag line
  localparam int ISSUE_TAP = ISS_STAGES - 3;

  // The store's bad mark of the issued key meets this stage of the tag line:
  // key_read_slot follows the decision by one cycle and the mark follows
  // key_read_slot by three.
  localparam int MARK_TAP = 3;

  typedef enum logic [1:0] {
    SET_FREE,
    SET_CLOSED,
    SET_ISSUING
  } set_state_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] position;
    logic [1:0]  head;
    logic        pass_end;
    logic [3:0]  beat;
    logic [31:0] data;
    logic        bad;
  } beat_t;

  // input buffer
  beat_t       buffer [2];
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;
  logic        discard;
  beat_t       head;
  logic        head_query;
  logic        head_value;
  logic        query_open;
  logic        slot_open;

  // popped beat
  logic        popped_valid;
  logic        popped_query;
  logic        popped_value;
  logic [3:0]  popped_beat;
  logic [15:0] popped_position;
  logic [31:0] popped_data;
  logic        popped_bad;
  logic        popped_set;
  logic [3:0]  popped_row;

  // Q path
  logic        query_group_valid [GROUPS];
  logic [1:0]  query_group_column [GROUPS];
  logic        query_group_set [GROUPS];
  logic [3:0]  query_group_row [GROUPS];
  logic [31:0] query_group_data [GROUPS];

  // loading records
  set_state_t  set_state [2];
  logic        load_set;
  logic [3:0]  load_count [2];
  logic [15:0] load_position [2][ROWS];
  logic [1:0]  load_head [2][ROWS];
  logic        load_bad [2][ROWS];
  logic [8:0]  load_last [2];
  logic        load_clear [2];
  logic        relative_valid;
  logic        relative_set;
  logic [16:0] load_relative;
  logic        load_before;
  logic [8:0]  load_last_next;

  // records of blocks issuing or draining
  logic [1:0]  block_busy;
  logic [3:0]  block_count [2];
  logic [15:0] block_position [2][ROWS];
  logic [1:0]  block_head [2][ROWS];
  logic        block_bad [2][ROWS];

  // issue
  logic        running;
  logic        run_set;
  logic        next_set;
  logic [8:0]  key;
  logic [16:0] key_position;
  logic [3:0]  row;
  logic [3:0]  row_end;
  logic [3:0]  row_count;
  logic [8:0]  key_last;
  logic        clearing;
  logic        first_key;
  logic        value_select;
  logic        key_ready;
  logic        issue_step;
  logic        key_end;
  logic        last_key;
  logic        block_end;
  logic        start;
  logic        masked;
  logic [3:0]  tag_row;
  logic [15:0] tag_position;
  logic [16:0] tag_key_position;
  logic [17:0] tag_key_limit;
  logic [15:0] tag_row_position;
  logic        span_masked;
  logic [3:0]  start_count;

  // bad keys seen by each row
  logic [3:0]  mark_row;
  logic        mark_hit;
  logic        visible_bad [2][ROWS];

  // tag line, from the decision to the softmax input
  logic        tag_valid [TAG_STAGES];
  logic [TAG_W-1:0] tag [TAG_STAGES];
  logic        tag_key_first [ISSUE_TAP+1];

  // V read line
  logic        value_line_valid [VALUE_STAGES];
  logic [8:0]  value_line_slot [VALUE_STAGES];
  logic        value_line_sel [VALUE_STAGES];
  logic        value_line_zero [VALUE_STAGES];

  // block end lines
  logic        retire_valid [RETIRE_STAGES];
  logic        retire_set [RETIRE_STAGES];
  logic        free_valid [FREE_STAGES];
  logic        free_set [FREE_STAGES];

  // issue and probability broadcast
  logic        issue_group_valid [GROUPS];
  logic        issue_group_set [GROUPS];
  logic [3:0]  issue_group_row [GROUPS];
  logic        issue_group_first [GROUPS];
  logic        prob_group_valid [GROUPS];
  logic [TAG_W-1:0] prob_group_tag [GROUPS];
  logic [7:0]  prob_group_p [GROUPS];
  logic [7:0]  prob_group_shift [GROUPS];

  // drain
  logic [1:0]  retired;
  logic        drain_set;
  logic        draining;
  logic [3:0]  drain_row;
  logic [3:0]  drain_count;
  logic        fetch_go;
  logic        fetch_valid;
  logic        fetch_set;
  logic [3:0]  fetch_row;
  logic        fetch_last;
  logic        lookup_valid;
  logic        lookup_set;
  logic [3:0]  lookup_row;
  logic        lookup_last;
  logic [15:0] lookup_position;
  logic [1:0]  lookup_head;
  logic        lookup_error;
  logic        blocks_free;
  logic        sequencer_idle;
  logic        engine_idle;
  logic        held_at_limit;

  // gated clocks
  logic        popped_clk;
  logic        request_clk;

  // ---------------------------------------------------------------------------
  // Input buffer. conv_ready comes from a flop, so two entries keep the stream
  // moving at full rate.

  assign head = buffer[0];
  assign head_query = head.kind == 2'd0;
  assign head_value = head.kind[1];
  assign query_open = set_state[load_set] == SET_FREE;
  assign slot_open = head.beat != 4'd0 || !(head_value ? value_full : key_full);

  // After an abort we drop beats until the next row begins.
  assign push = conv_valid && conv_ready;
  assign pop = buffer_count != 2'd0 && (discard ? head.beat != 4'd0 : (head_query ? query_open : slot_open));
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      buffer_count <= 2'd0;
      conv_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      conv_ready <= buffer_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      discard <= 1'b1;
    end else if (buffer_count != 2'd0 && head.beat == 4'd0) begin
      discard <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && buffer_count == 2'd2) begin
      buffer[0] <= buffer[1];
    end else if (push && (buffer_count == 2'd0 || (pop && buffer_count == 2'd1))) begin
      buffer[0] <= {conv_kind, conv_position, conv_head, conv_pass_end, conv_beat, conv_data, conv_bad};
    end

    if (push && (buffer_count == 2'd2 || (!pop && buffer_count == 2'd1))) begin
      buffer[1] <= {conv_kind, conv_position, conv_head, conv_pass_end, conv_beat, conv_data, conv_bad};
    end
  end

  // popped beat
  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      popped_valid <= 1'b0;
    end else begin
      popped_valid <= pop && !discard;
    end
  end

  attn_clock_gate u_popped_gate (
    .clk(clk),
    .enable(pop),
    .test_enable(scan_en),
    .gated_clk(popped_clk)
  );

  always_ff @(posedge popped_clk) begin
    popped_query <= head_query;
    popped_value <= head_value;
    popped_beat <= head.beat;
    popped_position <= head.position;
    popped_data <= head.data;
    popped_bad <= head.bad;
    popped_set <= load_set;
    popped_row <= load_count[load_set];
  end

  assign beat_valid = popped_valid && !popped_query;
  assign beat_value = popped_value;
  assign beat_index = popped_beat;
  assign beat_position = popped_position;
  assign beat_bad = popped_bad;
  assign beat_data = popped_data;

  // ---------------------------------------------------------------------------
  // Q rows. Each row's header is recorded on beat 0, and the row is counted on
  // beat 15, when its bad mark is known. The block's visited range is taken
  // from each row in turn, one cycle after its beat 0, so the last row loaded
  // sets it well before the block closes.

  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      relative_valid <= 1'b0;
    end else begin
      relative_valid <= pop && !discard && head_query && head.beat == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    relative_set <= load_set;
    load_relative <= {1'b0, head.position} - {1'b0, chunk_base};
  end

  assign load_before = load_relative[16];
  assign load_last_next = (load_relative[15:0] >= {6'd0, chunk_len}) ? 9'(chunk_len - 10'd1) : load_relative[8:0];

  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      load_set <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        set_state[s] <= SET_FREE;
        load_count[s] <= 4'd0;
      end
    end else begin
      if (pop && !discard && head_query && head.beat == 4'd15) begin
        load_count[load_set] <= load_count[load_set] + 4'd1;
        if (head.pass_end || load_count[load_set] == 4'(ROWS - 1)) begin
          set_state[load_set] <= SET_CLOSED;
          load_set <= !load_set;
        end
      end

      if (start) begin
        set_state[next_set] <= SET_ISSUING;
        load_count[next_set] <= 4'd0;
      end

      if (free_valid[FREE_STAGES-1]) begin
        set_state[free_set[FREE_STAGES-1]] <= SET_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !discard && head_query && head.beat == 4'd0) begin
      load_position[load_set][load_count[load_set][ROW_W-1:0]] <= head.position;
      load_head[load_set][load_count[load_set][ROW_W-1:0]] <= head.head;
    end

    if (relative_valid) begin
      load_last[relative_set] <= load_last_next;
      load_clear[relative_set] <= load_before;
    end

    if (pop && !discard && head_query && head.beat == 4'd15) begin
      load_bad[load_set][load_count[load_set][ROW_W-1:0]] <= head.bad;
    end
  end

  // Q beat b goes to tile b through its group's stage
  for (genvar g = 0; g < GROUPS; g++) begin : g_query_group
    logic load;
    logic group_clk;

    assign load = popped_valid && popped_query && popped_beat[3:2] == 2'(g);

    always_ff @(posedge clk) begin
      if (rst) begin
        query_group_valid[g] <= 1'b0;
      end else begin
        query_group_valid[g] <= load;
      end
    end

    attn_clock_gate u_group_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    logic [1:0]  column;
    logic        set;
    logic [3:0]  row_index;
    logic [31:0] data;

    always_ff @(posedge group_clk) begin
      column <= popped_beat[1:0];
      set <= popped_set;
      row_index <= popped_row;
      data <= popped_data;
    end

    assign query_group_column[g] = column;
    assign query_group_set[g] = set;
    assign query_group_row[g] = row_index;
    assign query_group_data[g] = data;
  end

  for (genvar t = 0; t < TILES; t++) begin : g_query_port
    logic load;
    logic port_clk;

    assign load = query_group_valid[t/4] && query_group_column[t/4] == 2'(t % 4);

    always_ff @(posedge clk) begin
      if (rst) begin
        q_valid[t] <= 1'b0;
      end else begin
        q_valid[t] <= load;
      end
    end

    attn_clock_gate u_port_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(port_clk)
    );

    logic        set;
    logic [3:0]  row_index;
    logic [31:0] data;

    always_ff @(posedge port_clk) begin
      set <= query_group_set[t/4];
      row_index <= query_group_row[t/4];
      data <= query_group_data[t/4];
    end

    assign q_set[t] = set;
    assign q_row[4*t +: 4] = row_index;
    assign q_data[32*t +: 32] = data;
  end

  // ---------------------------------------------------------------------------
  // Issue. Row 0 of a key waits until the key is stored. A block follows the
  // previous one without a gap once its Q rows are loaded and the block that
  // used its set before has been drained.

  assign issue_step = running && (row != 4'd0 || key_ready);
  assign key_end = issue_step && row == row_end;
  assign block_end = key_end && last_key;
  assign start = set_state[next_set] == SET_CLOSED && !block_busy[next_set] && (!running || block_end) && !ctrl_abort;

  // The position compare adds to the mask one stage after the decision. Row
  // indexes past the resident rows never occur; the guards on the record reads
  // only keep them defined where the row count is not a power of two.
  assign tag_row = tag[0][TAG_ROW_LSB +: 4];
  assign tag_position = (tag_row < 4'(ROWS)) ? block_position[tag[0][TAG_SET]][tag_row[ROW_W-1:0]] : 16'd0;
  assign masked = tag[0][TAG_MASKED] || tag_key_position > {1'b0, tag_position};
  assign start_count = load_count[next_set];

  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      running <= 1'b0;
      next_set <= 1'b0;
      block_busy <= 2'b00;
    end else begin
      if (start) begin
        running <= 1'b1;
        next_set <= !next_set;
        block_busy[next_set] <= 1'b1;
      end else if (block_end) begin
        running <= 1'b0;
      end

      if (drain_done) begin
        block_busy[drain_done_set] <= 1'b0;
      end
    end
  end

  // key state for the next cycle, kept in flops to shorten the issue decision
  always_ff @(posedge clk) begin
    if (start) begin
      last_key <= load_clear[next_set] || load_last[next_set] == 9'd0;
      key_ready <= load_clear[next_set] || stored_count != 10'd0;
    end else if (key_end) begin
      last_key <= key + 9'd1 == key_last;
      key_ready <= clearing || {1'b0, key} + 10'd1 < stored_count;
    end else begin
      key_ready <= clearing || {1'b0, key} < stored_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_select <= 1'b0;
    end else if (key_end) begin
      value_select <= !value_select;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_set <= next_set;
      row <= 4'd0;
      row_count <= start_count;
      row_end <= (start_count - 4'd1) | 4'd3;
      key_last <= load_last[next_set];
      clearing <= load_clear[next_set];
      first_key <= 1'b1;
    end else if (key_end) begin
      row <= 4'd0;
      first_key <= 1'b0;
    end else if (issue_step) begin
      row <= row + 4'd1;
    end
  end

  // key counters rest at the first key whenever no block runs
  always_ff @(posedge clk) begin
    if (!running || block_end) begin
      key <= 9'd0;
      key_position <= {1'b0, chunk_base};
    end else if (key_end) begin
      key <= key + 9'd1;
      key_position <= key_position + 17'd1;
    end
  end

  // the block's record moves over as it starts
  for (genvar s = 0; s < 2; s++) begin : g_block_record
    logic record_clk;

    attn_clock_gate u_record_gate (
      .clk(clk),
      .enable(start && next_set == 1'(s)),
      .test_enable(scan_en),
      .gated_clk(record_clk)
    );

    logic [3:0]  count;
    logic [15:0] position [ROWS];
    logic [1:0]  head_index [ROWS];
    logic        bad [ROWS];

    always_ff @(posedge record_clk) begin
      count <= load_count[s];
      for (int r = 0; r < ROWS; r++) begin
        position[r] <= load_position[s][r];
        head_index[r] <= load_head[s][r];
        bad[r] <= load_bad[s][r];
      end
    end

    assign block_count[s] = count;
    assign block_position[s] = position;
    assign block_head[s] = head_index;
    assign block_bad[s] = bad;
  end

  // K read, with the first issue of the key
  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      key_read <= 1'b0;
    end else begin
      key_read <= issue_step && row == 4'd0 && !clearing;
    end
  end

  always_ff @(posedge clk) begin
    key_read_slot <= key;
  end

  // tag line
  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      for (int i = 0; i < TAG_STAGES; i++) begin
        tag_valid[i] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= issue_step && row < row_count;
      for (int i = 1; i < TAG_STAGES; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[0][TAG_SET] <= run_set;
    tag[0][TAG_ROW_LSB +: 4] <= row;
    tag[0][TAG_MASKED] <= clearing;
    tag[0][TAG_FIRST] <= first_key;
    tag[0][TAG_VSEL] <= value_select;
    tag_key_first[0] <= row == 4'd0;
    tag_key_position <= key_position;

    // The span compare works on registered copies of the key limit and the
    // row's position and joins the mask at stage 3, so that the masked stage
    // keeps its depth.
    tag_key_limit <= {1'b0, tag_key_position} + {2'd0, span};
    tag_row_position <= tag_position;
    span_masked <= span != 16'd0 && tag_key_limit <= {2'd0, tag_row_position};
    for (int i = 1; i < TAG_STAGES; i++) begin
      tag[i] <= tag[i-1];
    end
    tag[1][TAG_MASKED] <= masked;
    tag[3][TAG_MASKED] <= tag[2][TAG_MASKED] || span_masked;
    for (int i = 1; i <= ISSUE_TAP; i++) begin
      tag_key_first[i] <= tag_key_first[i-1];
    end
  end

  // visible bad keys, restarted by the first key of a block like the row's sums
  assign mark_row = tag[MARK_TAP][TAG_ROW_LSB +: 4];
  assign mark_hit = slot_bad && !tag[MARK_TAP][TAG_MASKED];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (tag_valid[MARK_TAP] && tag[MARK_TAP][TAG_SET] == 1'(s) && mark_row == 4'(r)) begin
          visible_bad[s][r] <= mark_hit || (!tag[MARK_TAP][TAG_FIRST] && visible_bad[s][r]);
        end
      end
    end
  end

  assign score_valid = tag_valid[TAG_STAGES-1];
  assign score_tag = tag[TAG_STAGES-1];

  // V read line; its last stage is the read request
  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      for (int i = 0; i < VALUE_STAGES; i++) begin
        value_line_valid[i] <= 1'b0;
      end
    end else begin
      value_line_valid[0] <= issue_step && row == 4'd0;
      for (int i = 1; i < VALUE_STAGES; i++) begin
        value_line_valid[i] <= value_line_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    value_line_slot[0] <= key;
    value_line_sel[0] <= value_select;
    value_line_zero[0] <= clearing;
    for (int i = 1; i < VALUE_STAGES; i++) begin
      value_line_slot[i] <= value_line_slot[i-1];
      value_line_sel[i] <= value_line_sel[i-1];
      value_line_zero[i] <= value_line_zero[i-1];
    end
  end

  assign value_read = value_line_valid[VALUE_STAGES-1];
  assign value_read_slot = value_line_slot[VALUE_STAGES-1];
  assign value_read_sel = value_line_sel[VALUE_STAGES-1];
  assign value_read_zero = value_line_zero[VALUE_STAGES-1];

  // block end lines
  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      for (int i = 0; i < RETIRE_STAGES; i++) begin
        retire_valid[i] <= 1'b0;
      end
      for (int i = 0; i < FREE_STAGES; i++) begin
        free_valid[i] <= 1'b0;
      end
    end else begin
      retire_valid[0] <= block_end;
      free_valid[0] <= block_end;
      for (int i = 1; i < RETIRE_STAGES; i++) begin
        retire_valid[i] <= retire_valid[i-1];
      end
      for (int i = 1; i < FREE_STAGES; i++) begin
        free_valid[i] <= free_valid[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    retire_set[0] <= run_set;
    free_set[0] <= run_set;
    for (int i = 1; i < RETIRE_STAGES; i++) begin
      retire_set[i] <= retire_set[i-1];
    end
    for (int i = 1; i < FREE_STAGES; i++) begin
      free_set[i] <= free_set[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Issue and probability broadcast: one stage per column group, then the
  // port flops beside each tile.

  for (genvar g = 0; g < GROUPS; g++) begin : g_broadcast_group
    always_ff @(posedge clk) begin
      if (rst) begin
        issue_group_valid[g] <= 1'b0;
        prob_group_valid[g] <= 1'b0;
      end else begin
        issue_group_valid[g] <= tag_valid[ISSUE_TAP];
        prob_group_valid[g] <= softmax_valid;
      end
    end

    always_ff @(posedge clk) begin
      issue_group_set[g] <= tag[ISSUE_TAP][TAG_SET];
      issue_group_row[g] <= tag[ISSUE_TAP][TAG_ROW_LSB +: 4];
      issue_group_first[g] <= tag_key_first[ISSUE_TAP];
      prob_group_tag[g] <= softmax_tag;
      prob_group_p[g] <= softmax_p;
      prob_group_shift[g] <= softmax_shift;
    end
  end

  for (genvar t = 0; t < TILES; t++) begin : g_broadcast_port
    always_ff @(posedge clk) begin
      if (rst) begin
        iss_valid[t] <= 1'b0;
        prob_valid[t] <= 1'b0;
      end else begin
        iss_valid[t] <= issue_group_valid[t/4];
        prob_valid[t] <= prob_group_valid[t/4];
      end
    end

    always_ff @(posedge clk) begin
      iss_set[t] <= issue_group_set[t/4];
      iss_row[4*t +: 4] <= issue_group_row[t/4];
      iss_first[t] <= issue_group_first[t/4];
      prob_set[t] <= prob_group_tag[t/4][TAG_SET];
      prob_row[4*t +: 4] <= prob_group_tag[t/4][TAG_ROW_LSB +: 4];
      prob_first[t] <= prob_group_tag[t/4][TAG_FIRST];
      prob_v_sel[t] <= prob_group_tag[t/4][TAG_VSEL];
      prob_p[8*t +: 8] <= prob_group_p[t/4];
      prob_shift[8*t +: 8] <= prob_group_shift[t/4];
    end
  end

  // ---------------------------------------------------------------------------
  // Drain. Blocks retire and drain in issue order, so the drained set
  // alternates. Each row is fetched from the softmax and its record, then
  // handed to the egress, which spaces rows eight cycles apart.

  assign fetch_go = draining && !fetch_valid && !lookup_valid && !drain_request_valid;

  always_ff @(posedge clk) begin
    if (rst || ctrl_abort) begin
      retired <= 2'b00;
      drain_set <= 1'b0;
      draining <= 1'b0;
      fetch_valid <= 1'b0;
      lookup_valid <= 1'b0;
      drain_request_valid <= 1'b0;
    end else begin
      if (retire_valid[RETIRE_STAGES-1]) begin
        retired[retire_set[RETIRE_STAGES-1]] <= 1'b1;
      end

      if (!draining && retired[drain_set]) begin
        draining <= 1'b1;
        retired[drain_set] <= 1'b0;
      end else if (fetch_go && drain_row == drain_count - 4'd1) begin
        draining <= 1'b0;
        drain_set <= !drain_set;
      end

      fetch_valid <= fetch_go;
      lookup_valid <= fetch_valid;

      if (lookup_valid) begin
        drain_request_valid <= 1'b1;
      end else if (drain_request_ready) begin
        drain_request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!draining && retired[drain_set]) begin
      drain_row <= 4'd0;
      drain_count <= block_count[drain_set];
    end else if (fetch_go) begin
      drain_row <= drain_row + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fetch_set <= drain_set;
      fetch_row <= drain_row;
      fetch_last <= drain_row == drain_count - 4'd1;
    end
    if (fetch_valid) begin
      lookup_set <= fetch_set;
      lookup_row <= fetch_row;
      lookup_last <= fetch_last;
    end
  end

  assign ml_rd_set = fetch_set;
  assign ml_rd_row = fetch_row;

  // error bit of the drained row
  assign lookup_position = (lookup_row < 4'(ROWS)) ? block_position[lookup_set][lookup_row[ROW_W-1:0]] : 16'd0;
  assign lookup_head = (lookup_row < 4'(ROWS)) ? block_head[lookup_set][lookup_row[ROW_W-1:0]] : 2'd0;
  assign lookup_error = (lookup_row < 4'(ROWS)) && (block_bad[lookup_set][lookup_row[ROW_W-1:0]] || visible_bad[lookup_set][lookup_row[ROW_W-1:0]]);

  attn_clock_gate u_request_gate (
    .clk(clk),
    .enable(lookup_valid),
    .test_enable(scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    drain_request_set <= lookup_set;
    drain_request_row <= lookup_row;
    drain_request_last <= lookup_last;
    drain_request_user <= {lookup_error, lookup_position, lookup_head, ml_l, ml_m};
  end

  // ---------------------------------------------------------------------------
  // STATUS.idle and chunk start acceptance

  assign blocks_free = set_state[0] == SET_FREE
                    && set_state[1] == SET_FREE
                    && load_count[0] == 4'd0
                    && load_count[1] == 4'd0
                    && block_busy == 2'b00;

  assign sequencer_idle = buffer_count == 2'd0 && !popped_valid && blocks_free;
  assign engine_idle = sequencer_idle && store_idle && egress_empty && ingress_at_boundary && rope_empty;

  // A K or V row waiting at CHUNK_LEN sits at the buffer head, so nothing
  // behind it moves until a chunk start lets it into slot 0. With no Q row
  // loaded and no block left, that chunk start races with nothing.
  assign held_at_limit = buffer_count != 2'd0 && !discard && !head_query && !slot_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_idle <= 1'b0;
      chunk_start_open <= 1'b0;
    end else begin
      status_idle <= engine_idle;
      chunk_start_open <= engine_idle || (held_at_limit && !popped_valid && blocks_free && store_idle);
    end
  end

endmodule
