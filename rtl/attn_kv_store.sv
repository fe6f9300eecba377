// Key and value store for one chunk of 512 positions. Column group g holds a K
// and a V SRAM for each bank (bank = slot[8]), and the beats 4g to 4g+3 of a
// converted row are gathered into one 128-bit word of group g, which is written
// in the first cycle in which no read of that SRAM is due. K and V rows take
// slots in arrival order, and a row at the wrong position still takes its slot
// but marks it bad. The K and V words of a slot are read for the sequencer and
// sent on to the sixteen tiles. A chunk start empties both kinds of slots at a
// row boundary, so that the row held at CHUNK_LEN then fills slot 0.
module attn_kv_store
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [15:0]          chunk_base,
  input  logic [9:0]           chunk_len,
  input  logic                 ctrl_chunk_start,
  input  logic                 ctrl_abort,

  // converted K and V beats
  input  logic                 beat_valid,
  input  logic                 beat_value,
  input  logic [3:0]           beat_index,
  input  logic [15:0]          beat_position,
  input  logic                 beat_bad,
  input  logic [31:0]          beat_data,

  // slot state
  output logic                 key_full,
  output logic                 value_full,
  output logic [9:0]           stored_count,
  output logic                 idle,
  output logic                 err_kv_position,

  // reads
  input  logic                 key_read,
  input  logic [8:0]           key_read_slot,
  input  logic                 value_read,
  input  logic [8:0]           value_read_slot,
  input  logic                 value_read_sel,
  input  logic                 value_read_zero,
  output logic                 slot_bad,

  // tile ports
  output logic [TILES*32-1:0]  kv_k,
  output logic [TILES-1:0]     kv_v_valid,
  output logic [TILES-1:0]     kv_v_sel,
  output logic [TILES*32-1:0]  kv_v
);

  localparam int GROUPS = TILES / 4;
  localparam int MARK_GROUPS = 16;

  // slot counters
  logic [9:0]  key_fill;
  logic [9:0]  value_fill;
  logic [9:0]  key_stored;
  logic [9:0]  value_stored;

  // row in progress
  logic        row_active;
  logic        row_value;
  logic [8:0]  row_slot;
  logic        row_bad;
  logic [8:0]  slot_next;
  logic [16:0] position_expected;
  logic        position_wrong;
  logic        row_start;
  logic        row_end;
  logic        row_marked;

  // chunk start
  logic        clear_waiting;
  logic        clear_now;

  // bad marks
  logic         mark_write;
  logic [8:0]   mark_write_slot;
  logic         mark_clear;
  logic [511:0] bad_mark;
  logic [8:0]   mark_slot;
  logic [MARK_GROUPS-1:0] mark_group;
  logic [3:0]   mark_group_index;

  // pending word writes
  logic [GROUPS-1:0] pending;
  logic [GROUPS-1:0] pending_value;
  logic [8:0]        pending_slot [GROUPS];
  logic [GROUPS-1:0] write_done;
  logic              last_written;
  logic              last_written_value;
  logic [127:0]      write_word [GROUPS];

  // read pipeline
  logic        key_due [2];
  logic        value_due [2];
  logic        key_access_valid;
  logic        key_data_valid;
  logic        key_word_valid;
  logic        value_access_valid;
  logic        value_access_sel;
  logic        value_data_valid;
  logic        value_data_sel;
  logic        value_word_valid;
  logic        value_word_sel;
  logic [127:0] key_word [GROUPS];
  logic [127:0] value_word [GROUPS];

  assign key_full = clear_waiting || key_fill >= chunk_len;
  assign value_full = clear_waiting || value_fill >= chunk_len;
  assign idle = !row_active && pending == '0 && !clear_waiting;

  // slot of a new row, and its position check on the exact sum CHUNK_BASE + slot
  assign slot_next = beat_value ? value_fill[8:0] : key_fill[8:0];
  assign position_expected = {1'b0, chunk_base} + {8'd0, slot_next};
  assign position_wrong = {1'b0, beat_position} != position_expected;
  assign row_start = beat_valid && beat_index == 4'd0 && !ctrl_abort;
  assign row_end = beat_valid && beat_index == 4'd15 && !ctrl_abort;
  assign row_marked = row_bad || beat_bad;

  // The CSR accepts a chunk start only while no row is in the store and none
  // can start before the pulse, so the clear normally happens at once. Should a
  // row still be in progress, it finishes in the old chunk and no new row
  // starts until the clear, rather than have the clear cut it in two.
  assign clear_now = (ctrl_chunk_start || clear_waiting) && !row_active && !(beat_valid && beat_index == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_waiting <= 1'b0;
    end else begin
      clear_waiting <= (ctrl_chunk_start || clear_waiting) && !clear_now;
    end
  end

  // A row cut short by an abort gives its slot back, so the next row of its
  // kind fills the same slot. Its words already written are overwritten then.
  always_ff @(posedge clk) begin
    if (rst || clear_now) begin
      key_fill <= 10'd0;
      value_fill <= 10'd0;
      row_active <= 1'b0;
    end else if (ctrl_abort) begin
      row_active <= 1'b0;
      if (row_active && !row_value) begin
        key_fill <= key_fill - 10'd1;
      end
      if (row_active && row_value) begin
        value_fill <= value_fill - 10'd1;
      end
    end else begin
      if (row_start) begin
        row_active <= 1'b1;
        if (beat_value) begin
          value_fill <= value_fill + 10'd1;
        end else begin
          key_fill <= key_fill + 10'd1;
        end
      end

      if (row_end) begin
        row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      row_value <= beat_value;
      row_slot <= slot_next;
      row_bad <= position_wrong;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_kv_position <= 1'b0;
    end else begin
      err_kv_position <= row_start && position_wrong;
    end
  end

  // Stored counts follow the last group's write one cycle later, which still
  // leaves the sequencer's first read of the slot two cycles behind the write.
  always_ff @(posedge clk) begin
    if (rst || clear_now) begin
      last_written <= 1'b0;
    end else begin
      last_written <= write_done[GROUPS-1];
    end
  end

  always_ff @(posedge clk) begin
    last_written_value <= pending_value[GROUPS-1];
  end

  always_ff @(posedge clk) begin
    if (rst || clear_now) begin
      key_stored <= 10'd0;
      value_stored <= 10'd0;
    end else if (last_written) begin
      if (last_written_value) begin
        value_stored <= value_stored + 10'd1;
      end else begin
        key_stored <= key_stored + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= 10'd0;
    end else begin
      stored_count <= (key_stored < value_stored) ? key_stored : value_stored;
    end
  end

  // Set and clear reach the 512 marks a cycle late, from flops of their own,
  // so that the slot decode, the clear fanout and the mark gates' enables all
  // start at a register. No row of the new chunk ends and no block reads a
  // mark within that cycle, and a set that meets the clear belongs to the old
  // chunk.
  always_ff @(posedge clk) begin
    mark_write <= row_end && row_marked;
    mark_write_slot <= row_slot;
    mark_clear <= rst || clear_now;
  end

  // marks, one clock gate per group of 32 slots
  for (genvar group = 0; group < MARK_GROUPS; group++) begin : g_mark
    logic group_load;
    logic mark_clk;

    assign group_load = mark_clear || (mark_write && mark_write_slot[8:5] == 4'(group));

    attn_clock_gate u_mark_gate (
      .clk(clk),
      .enable(group_load),
      .test_enable(scan_en),
      .gated_clk(mark_clk)
    );

    // the gate opens only for the clear or a set in this group
    always_ff @(posedge mark_clk) begin
      if (mark_clear) begin
        bad_mark[32 * group +: 32] <= '0;
      end else begin
        bad_mark[32 * group +: 32] <= bad_mark[32 * group +: 32] | (32'd1 << mark_write_slot[4:0]);
      end
    end
  end

  // Mark of the slot read for the sequencer, in two registered steps from a
  // copy of the read slot. It follows key_read_slot by three cycles.
  always_ff @(posedge clk) begin
    mark_slot <= key_read_slot;
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < MARK_GROUPS; group++) begin
      mark_group[group] <= bad_mark[32 * group + int'(mark_slot[4:0])];
    end
    mark_group_index <= mark_slot[8:5];
  end

  always_ff @(posedge clk) begin
    slot_bad <= mark_group[mark_group_index];
  end

  // reads due in this cycle, per bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_due
    assign key_due[bank] = key_read && key_read_slot[8] == 1'(bank);
    assign value_due[bank] = value_read && !value_read_zero && value_read_slot[8] == 1'(bank);
  end

  // read pipeline control
  always_ff @(posedge clk) begin
    if (rst) begin
      key_access_valid <= 1'b0;
      key_data_valid <= 1'b0;
      key_word_valid <= 1'b0;
      value_access_valid <= 1'b0;
      value_data_valid <= 1'b0;
      value_word_valid <= 1'b0;
    end else begin
      key_access_valid <= key_read;
      key_data_valid <= key_access_valid;
      key_word_valid <= key_data_valid;
      value_access_valid <= value_read;
      value_data_valid <= value_access_valid;
      value_word_valid <= value_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_access_sel <= value_read_sel;
    value_data_sel <= value_access_sel;
    value_word_sel <= value_data_sel;
  end

  // column groups
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0]   write_go_key;
    logic [1:0]   write_go_value;
    logic         word_end;
    logic [127:0] key_read_data [2];
    logic [127:0] value_read_data [2];
    logic         key_word_clk;
    logic         value_word_clk;
    logic         key_port_clk;
    logic         value_port_clk;
    logic         key_access_bank;
    logic [1:0]   key_data_select;
    logic         value_access_bank;
    logic         value_access_zero;
    logic [1:0]   value_data_select;

    // word assembly, one gate per quarter
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic quarter_clk;

      attn_clock_gate u_quarter_gate (
        .clk(clk),
        .enable(beat_valid && beat_index == 4'(4 * g + quarter)),
        .test_enable(scan_en),
        .gated_clk(quarter_clk)
      );

      logic [31:0] data;

      always_ff @(posedge quarter_clk) begin
        data <= beat_data;
      end

      assign write_word[g][32*quarter +: 32] = data;
    end

    // The word waits while a read of its SRAM is due. Reads of one SRAM come
    // at most once in four cycles, so a word waits one cycle at most, and the
    // last group of a row is always written last.
    assign word_end = beat_valid && beat_index == 4'(4 * g + 3) && !ctrl_abort;

    for (genvar bank = 0; bank < 2; bank++) begin : g_go
      assign write_go_key[bank] = pending[g] && !pending_value[g] && pending_slot[g][8] == 1'(bank) && !key_due[bank];
      assign write_go_value[bank] = pending[g] && pending_value[g] && pending_slot[g][8] == 1'(bank) && !value_due[bank];
    end

    assign write_done[g] = (write_go_key != 2'b00) || (write_go_value != 2'b00);

    always_ff @(posedge clk) begin
      if (rst || clear_now) begin
        pending[g] <= 1'b0;
      end else if (word_end) begin
        pending[g] <= 1'b1;
      end else if (write_done[g]) begin
        pending[g] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (word_end) begin
        pending_value[g] <= row_value;
        pending_slot[g] <= row_slot;
      end
    end

    // SRAMs with registered inputs
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      logic       key_access;
      logic       key_write;
      logic [7:0] key_address;
      logic       value_access;
      logic       value_write;
      logic [7:0] value_address;

      always_ff @(posedge clk) begin
        if (rst) begin
          key_access <= 1'b0;
          value_access <= 1'b0;
        end else begin
          key_access <= key_due[bank] || write_go_key[bank];
          value_access <= value_due[bank] || write_go_value[bank];
        end
      end

      always_ff @(posedge clk) begin
        key_write <= !key_due[bank];
        key_address <= key_due[bank] ? key_read_slot[7:0] : pending_slot[g][7:0];
        value_write <= !value_due[bank];
        value_address <= value_due[bank] ? value_read_slot[7:0] : pending_slot[g][7:0];
      end

      attn_sram_256x128 u_key_sram (
        .clk(clk),
        .test_enable(scan_en),
        .access(key_access),
        .write(key_write),
        .address(key_address),
        .write_data(write_word[g]),
        .read_data(key_read_data[bank])
      );

      attn_sram_256x128 u_value_sram (
        .clk(clk),
        .test_enable(scan_en),
        .access(value_access),
        .write(value_write),
        .address(value_address),
        .write_data(write_word[g]),
        .read_data(value_read_data[bank])
      );
    end

    // one-hot bank selects, one copy per group; a clearing slot selects
    // neither bank and loads zeros, so that p = 0 meets a defined value
    always_ff @(posedge clk) begin
      key_access_bank <= key_read_slot[8];
      key_data_select <= {key_access_bank, !key_access_bank};
      value_access_bank <= value_read_slot[8];
      value_access_zero <= value_read_zero;
      value_data_select <= {value_access_bank && !value_access_zero, !value_access_bank && !value_access_zero};
    end

    // read registers after the bank mux
    attn_clock_gate u_key_word_gate (
      .clk(clk),
      .enable(key_data_valid),
      .test_enable(scan_en),
      .gated_clk(key_word_clk)
    );

    logic [127:0] key_read_word;

    always_ff @(posedge key_word_clk) begin
      key_read_word <= ({128{key_data_select[0]}} & key_read_data[0]) | ({128{key_data_select[1]}} & key_read_data[1]);
    end

    assign key_word[g] = key_read_word;

    attn_clock_gate u_value_word_gate (
      .clk(clk),
      .enable(value_data_valid),
      .test_enable(scan_en),
      .gated_clk(value_word_clk)
    );

    logic [127:0] value_read_word;

    always_ff @(posedge value_word_clk) begin
      value_read_word <= ({128{value_data_select[0]}} & value_read_data[0]) | ({128{value_data_select[1]}} & value_read_data[1]);
    end

    assign value_word[g] = value_read_word;

    // tile port flops of the group
    attn_clock_gate u_key_port_gate (
      .clk(clk),
      .enable(key_word_valid),
      .test_enable(scan_en),
      .gated_clk(key_port_clk)
    );

    attn_clock_gate u_value_port_gate (
      .clk(clk),
      .enable(value_word_valid),
      .test_enable(scan_en),
      .gated_clk(value_port_clk)
    );

    for (genvar column = 0; column < 4; column++) begin : g_tile
      localparam int TILE = 4 * g + column;

      logic [31:0] key_port;
      logic [31:0] value_port;

      always_ff @(posedge key_port_clk) begin
        key_port <= key_word[g][32*column +: 32];
      end

      always_ff @(posedge value_port_clk) begin
        value_port <= value_word[g][32*column +: 32];
      end

      assign kv_k[32*TILE +: 32] = key_port;
      assign kv_v[32*TILE +: 32] = value_port;

      always_ff @(posedge clk) begin
        if (rst) begin
          kv_v_valid[TILE] <= 1'b0;
        end else begin
          kv_v_valid[TILE] <= value_word_valid;
        end
      end

      always_ff @(posedge clk) begin
        kv_v_sel[TILE] <= value_word_sel;
      end
    end
  end

endmodule
