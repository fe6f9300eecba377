// Output drain of the engine. A drain request becomes a command that walks east
// along the spine, two stages a tile column, and reads the row from both tiles
// of each column as it passes. Each column's beat enters a data chain so that
// the eight beats leave the east end in order, one a cycle, into an AXI4-Stream
// master with a skid buffer. Commands and beats move or hold together on one
// stall, registered twice from the skid buffer, so the skid holds two beats.
// After an abort the chain holds for two cycles and keeps only the row that is
// open on the bus.
module attn_egress
  import attn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic                  scan_en,
  input  logic                  ctrl_abort,

  // drain requests
  input  logic                  drain_request_valid,
  input  logic                  drain_request_set,
  input  logic [3:0]            drain_request_row,
  input  logic                  drain_request_last,
  input  logic [82:0]           drain_request_user,
  output logic                  drain_request_ready,
  output logic                  drain_done,
  output logic                  drain_done_set,
  output logic                  empty,

  // tile drain ports
  output logic [TILES-1:0]      drain_valid,
  output logic [TILES-1:0]      drain_set,
  output logic [TILES*4-1:0]    drain_row,
  input  logic [TILES-1:0]      drain_rvalid,
  input  logic [TILES*128-1:0]  drain_rdata,

  // AXI4-Stream master
  output logic                  out_tvalid,
  input  logic                  out_tready,
  output logic [255:0]          out_tdata,
  output logic [82:0]           out_tuser,
  output logic                  out_tlast
);

  localparam int COLUMNS = TILES / 2;
  localparam int ROW_ENTRIES = 3;
  localparam int ROW_BEATS = 8;
  localparam int ENTRY_W = 1 + 83 + 256;

  // A column's read data is in its read register INSERT_DELAY moves after the
  // command passed: port flop, tile drain latency, read register.
  localparam int INSERT_DELAY = TILE_DRAIN_LAT + 2;

  // stall
  logic                stall;
  logic                advance [COLUMNS];

  // commands, two stages a column
  logic                command_valid [COLUMNS][2];
  logic                command_set [COLUMNS][2];
  logic [3:0]          command_row [COLUMNS][2];
  logic                command_last [COLUMNS][2];
  logic [1:0]          command_tag [COLUMNS][2];

  // beats
  logic                chain_valid [COLUMNS];
  logic [1:0]          chain_tag [COLUMNS];
  logic [255:0]        chain_data [COLUMNS];
  logic                chain_last;

  // rows in flight and their sequence numbers; one-hot pointers
  logic [82:0]         row_user [ROW_ENTRIES];
  logic [82:0]         head_user;
  logic [ROW_ENTRIES-1:0] row_head;
  logic [ROW_ENTRIES-1:0] row_tail;
  logic [1:0]          row_count;
  logic                row_pop;
  logic                row_open;
  logic [1:0]          head_sequence;
  logic [1:0]          request_sequence;
  logic [2:0]          gap;
  logic                accept;
  logic                abort_hold;
  logic                abort_kill;

  // output and skid
  logic                incoming;
  logic [ENTRY_W-1:0]  incoming_entry;
  logic                take;
  logic [ENTRY_W-1:0]  skid_entry [2];
  logic [1:0]          skid_count;
  logic [1:0]          skid_count_next;
  logic [1:0]          skid_count_kept;
  logic                skid_select;
  logic [1:0]          skid_sequence [2];
  logic [1:0]          out_sequence;
  logic                bus_open;
  logic [1:0]          bus_sequence;
  logic                keep_open;
  logic [1:0]          keep_sequence;
  logic                keep_first;
  logic                keep_second;
  logic                keep_listed;
  logic                skid_read;
  logic                skid_write;
  logic                skid_push;
  logic                skid_pop;
  logic                output_clk;

  // Rows carry a sequence number, so that an abort can tell the row in progress
  // from the others. Three rows in flight at most, so two bits tell them apart.
  function automatic logic survive(input logic open, input logic [1:0] open_sequence, input logic [1:0] sequence_number);
    return open && sequence_number == open_sequence;
  endfunction

  // ---------------------------------------------------------------------------
  // Stall. The first flop sits at the east end, one copy of the second beside
  // each tile column. The two cycles after an abort also hold the chain.

  // a copy of the stall flop steers the output register's data
  always_ff @(posedge clk) begin
    if (rst) begin
      stall <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      stall <= skid_count_next != 2'd0;
      skid_select <= skid_count_next != 2'd0;
    end
  end

  for (genvar x = 0; x < COLUMNS; x++) begin : g_advance
    always_ff @(posedge clk) begin
      if (rst) begin
        advance[x] <= 1'b1;
      end else begin
        advance[x] <= !stall && !ctrl_abort && !abort_hold;
      end
    end
  end

  // The row to keep is taken in the first held cycle and applied in the second.
  always_ff @(posedge clk) begin
    if (rst) begin
      abort_hold <= 1'b0;
      abort_kill <= 1'b0;
    end else begin
      abort_hold <= ctrl_abort;
      abort_kill <= abort_hold;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests. Rows enter eight moves apart, so that their beats leave back to
  // back.

  assign drain_request_ready = advance[0] && gap == 3'd0 && row_count != 2'(ROW_ENTRIES) && !ctrl_abort;
  assign accept = drain_request_valid && drain_request_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      gap <= 3'd0;
    end else if (accept) begin
      gap <= 3'(ROW_BEATS - 1);
    end else if (advance[0] && gap != 3'd0) begin
      gap <= gap - 3'd1;
    end
  end

  // user words, popped as the row's last beat leaves the chain
  assign row_pop = incoming && chain_last;
  assign keep_listed = keep_open && head_sequence == keep_sequence && row_count != 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_count <= 2'd0;
      row_head <= ROW_ENTRIES'(1);
      row_tail <= ROW_ENTRIES'(1);
      row_open <= 1'b0;
      head_sequence <= 2'd0;
      request_sequence <= 2'd0;
    end else if (abort_kill) begin
      row_count <= {1'b0, keep_listed};
      row_tail <= keep_listed ? {row_head[ROW_ENTRIES-2:0], row_head[ROW_ENTRIES-1]} : row_head;
      row_open <= row_open && keep_listed;
      request_sequence <= head_sequence + {1'b0, keep_listed};
    end else begin
      row_count <= row_count + {1'b0, accept} - {1'b0, row_pop};
      if (accept) begin
        row_tail <= {row_tail[ROW_ENTRIES-2:0], row_tail[ROW_ENTRIES-1]};
        request_sequence <= request_sequence + 2'd1;
      end
      if (row_pop) begin
        row_head <= {row_head[ROW_ENTRIES-2:0], row_head[ROW_ENTRIES-1]};
        head_sequence <= head_sequence + 2'd1;
      end
      if (incoming) begin
        row_open <= !chain_last;
      end
    end
  end

  for (genvar entry = 0; entry < ROW_ENTRIES; entry++) begin : g_row_entry
    logic        entry_clk;
    logic [82:0] user;

    attn_clock_gate u_entry_gate (
      .clk(clk),
      .enable(accept && row_tail[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      user <= drain_request_user;
    end

    assign row_user[entry] = user;
  end

  always_comb begin
    head_user = '0;
    for (int entry = 0; entry < ROW_ENTRIES; entry++) begin
      head_user = head_user | ({83{row_head[entry]}} & row_user[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Tile columns. Column x holds tiles 2x and 2x+1 and supplies beat x. A beat
  // enters the chain at its column into the bubble that the schedule leaves
  // there, so a command that reaches column x 2x moves after column 0 puts
  // beat x out at the east end x moves after beat 0.

  for (genvar x = 0; x < COLUMNS; x++) begin : g_column
    logic         move;
    logic         entering_valid;
    logic         entering_set;
    logic [3:0]   entering_row;
    logic         entering_last;
    logic [1:0]   entering_tag;
    logic         insert_valid [INSERT_DELAY];
    logic [1:0]   insert_tag [INSERT_DELAY];
    logic         insert;
    logic         insert_select;
    logic         west_valid;
    logic [1:0]   west_tag;
    logic [255:0] west_data;
    logic [255:0] read_data;
    logic         chain_next_valid;
    logic [1:0]   chain_next_tag;
    logic         chain_clk;
    logic [255:0] data;

    assign move = advance[x];

    // command arriving from the west
    if (x == 0) begin : g_head
      assign entering_valid = accept;
      assign entering_set = drain_request_set;
      assign entering_row = drain_request_row;
      assign entering_last = drain_request_last;
      assign entering_tag = request_sequence;
    end else begin : g_follow
      assign entering_valid = command_valid[x-1][1];
      assign entering_set = command_set[x-1][1];
      assign entering_row = command_row[x-1][1];
      assign entering_last = command_last[x-1][1];
      assign entering_tag = command_tag[x-1][1];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        command_valid[x][0] <= 1'b0;
      end else if (abort_kill) begin
        command_valid[x][0] <= command_valid[x][0] && survive(keep_open, keep_sequence, command_tag[x][0]);
      end else if (move) begin
        command_valid[x][0] <= entering_valid;
      end
    end

    // An abort clears the last marks, so that no block of before the abort
    // frees its set afterwards.
    always_ff @(posedge clk) begin
      if (abort_kill) begin
        command_last[x][0] <= 1'b0;
      end else if (move) begin
        command_set[x][0] <= entering_set;
        command_row[x][0] <= entering_row;
        command_last[x][0] <= entering_last;
        command_tag[x][0] <= entering_tag;
      end
    end

    // The last column passes no command east, so it has no second stage.
    if (x < COLUMNS - 1) begin : g_pass
      always_ff @(posedge clk) begin
        if (rst) begin
          command_valid[x][1] <= 1'b0;
        end else if (abort_kill) begin
          command_valid[x][1] <= command_valid[x][1] && survive(keep_open, keep_sequence, command_tag[x][1]);
        end else if (move) begin
          command_valid[x][1] <= command_valid[x][0];
        end
      end

      always_ff @(posedge clk) begin
        if (abort_kill) begin
          command_last[x][1] <= 1'b0;
        end else if (move) begin
          command_set[x][1] <= command_set[x][0];
          command_row[x][1] <= command_row[x][0];
          command_last[x][1] <= command_last[x][0];
          command_tag[x][1] <= command_tag[x][0];
        end
      end
    end

    // drain port flops of both tiles
    for (genvar half = 0; half < 2; half++) begin : g_port
      localparam int TILE = 2 * x + half;

      always_ff @(posedge clk) begin
        if (rst) begin
          drain_valid[TILE] <= 1'b0;
        end else begin
          drain_valid[TILE] <= move && command_valid[x][0];
        end
      end

      always_ff @(posedge clk) begin
        drain_set[TILE] <= command_set[x][0];
        drain_row[4*TILE +: 4] <= command_row[x][0];
      end

      // read register beside the tile
      logic         read_clk;
      logic [127:0] read_word;

      attn_clock_gate u_read_gate (
        .clk(clk),
        .enable(drain_rvalid[TILE]),
        .test_enable(scan_en),
        .gated_clk(read_clk)
      );

      always_ff @(posedge read_clk) begin
        read_word <= drain_rdata[128*TILE +: 128];
      end

      assign read_data[128*half +: 128] = read_word;
    end

    // insert timing
    always_ff @(posedge clk) begin
      if (rst) begin
        for (int i = 0; i < INSERT_DELAY; i++) begin
          insert_valid[i] <= 1'b0;
        end
      end else if (abort_kill) begin
        for (int i = 0; i < INSERT_DELAY; i++) begin
          insert_valid[i] <= insert_valid[i] && survive(keep_open, keep_sequence, insert_tag[i]);
        end
      end else if (move) begin
        insert_valid[0] <= command_valid[x][0];
        for (int i = 1; i < INSERT_DELAY; i++) begin
          insert_valid[i] <= insert_valid[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        insert_tag[0] <= command_tag[x][0];
        for (int i = 1; i < INSERT_DELAY; i++) begin
          insert_tag[i] <= insert_tag[i-1];
        end
      end
    end

    // a copy of the last insert flop steers the 256 data bits
    always_ff @(posedge clk) begin
      if (abort_kill) begin
        insert_select <= insert_select && survive(keep_open, keep_sequence, insert_tag[INSERT_DELAY-1]);
      end else if (move) begin
        insert_select <= insert_valid[INSERT_DELAY-2];
      end
    end

    assign insert = insert_valid[INSERT_DELAY-1];

    // data chain
    if (x == 0) begin : g_first
      assign west_valid = 1'b0;
      assign west_tag = 2'd0;
      assign west_data = 256'd0;
    end else begin : g_next
      assign west_valid = chain_valid[x-1];
      assign west_tag = chain_tag[x-1];
      assign west_data = chain_data[x-1];
    end

    assign chain_next_valid = insert || west_valid;
    assign chain_next_tag = insert ? insert_tag[INSERT_DELAY-1] : west_tag;

    always_ff @(posedge clk) begin
      if (rst) begin
        chain_valid[x] <= 1'b0;
      end else if (abort_kill) begin
        chain_valid[x] <= chain_valid[x] && survive(keep_open, keep_sequence, chain_tag[x]);
      end else if (move) begin
        chain_valid[x] <= chain_next_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (move) begin
        chain_tag[x] <= chain_next_tag;
      end
    end

    attn_clock_gate u_chain_gate (
      .clk(clk),
      .enable(move && chain_next_valid),
      .test_enable(scan_en),
      .gated_clk(chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      data <= insert_select ? read_data : west_data;
    end

    assign chain_data[x] = data;

    // the last beat of a row is the one that column 7 inserts
    if (x == COLUMNS - 1) begin : g_last
      always_ff @(posedge clk) begin
        if (move) begin
          chain_last <= insert;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_done <= 1'b0;
    end else begin
      drain_done <= advance[COLUMNS-1] && command_valid[COLUMNS-1][0] && command_last[COLUMNS-1][0];
    end
  end

  always_ff @(posedge clk) begin
    drain_done_set <= command_set[COLUMNS-1][0];
  end

  // ---------------------------------------------------------------------------
  // AXI4-Stream master. out_tready goes straight into the output and skid
  // register enables; the skid holds what the chain delivers in the two
  // cycles before the stall reaches it. While an abort is applied the output
  // register takes nothing new, and the skid keeps only beats of the row
  // already open on the bus.

  assign incoming = advance[COLUMNS-1] && chain_valid[COLUMNS-1];
  assign incoming_entry = {chain_last, head_user, chain_data[COLUMNS-1]};
  assign take = (!out_tvalid || out_tready) && !abort_hold && !abort_kill;
  assign skid_pop = take && skid_count != 2'd0;
  assign skid_push = incoming && !(take && skid_count == 2'd0);
  assign keep_first = keep_open && skid_sequence[skid_read] == keep_sequence;
  assign keep_second = keep_first && skid_sequence[!skid_read] == keep_sequence;
  assign skid_count_kept = (skid_count == 2'd0) ? 2'd0 : (skid_count == 2'd1) ? {1'b0, keep_first} : {1'b0, keep_first} + {1'b0, keep_second};
  assign skid_count_next = abort_kill ? skid_count_kept : skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // port_rst leads rst by one cycle, so out_tvalid is low in every cycle in
  // which the egress is in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tvalid <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      if (port_rst) begin
        out_tvalid <= 1'b0;
      end else if (abort_hold || abort_kill) begin
        out_tvalid <= out_tvalid && !out_tready;
      end else if (take) begin
        out_tvalid <= skid_count != 2'd0 || incoming;
      end

      if (abort_kill) begin
        skid_write <= skid_read ^ skid_count_kept[0];
      end else begin
        skid_read <= skid_read ^ skid_pop;
        skid_write <= skid_write ^ skid_push;
      end
      skid_count <= skid_count_next;
    end
  end

  attn_clock_gate u_output_gate (
    .clk(clk),
    .enable(take && (skid_select || incoming)),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    {out_tuser, out_tdata} <= skid_select ? skid_entry[skid_read][ENTRY_W-2:0] : incoming_entry[ENTRY_W-2:0];
    out_sequence <= skid_select ? skid_sequence[skid_read] : head_sequence;
  end

  // out_tlast is a control output, so it is reset apart from the gated data.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_tlast <= 1'b0;
    end else if (take && (skid_select || incoming)) begin
      out_tlast <= skid_select ? skid_entry[skid_read][ENTRY_W-1] : incoming_entry[ENTRY_W-1];
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic               skid_clk;
    logic [ENTRY_W-1:0] stored;
    logic [1:0]         stored_sequence;

    // The gate opens on every incoming beat, pushed or not, so that
    // out_tready stays off its enable: at 667 ps the gate's early clock left
    // out_tready to the skid gates 6 ps short at SS. A beat that goes
    // straight to the output only overwrites the free entry that skid_write
    // points at, which nothing reads while skid_count is 0.
    attn_clock_gate u_skid_gate (
      .clk(clk),
      .enable(incoming && skid_write == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      stored <= incoming_entry;
      stored_sequence <= head_sequence;
    end

    assign skid_entry[entry] = stored;
    assign skid_sequence[entry] = stored_sequence;
  end

  // the row open on the bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_open <= 1'b0;
    end else if (out_tvalid && out_tready) begin
      bus_open <= !out_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (out_tvalid && out_tready) begin
      bus_sequence <= out_sequence;
    end
  end

  always_ff @(posedge clk) begin
    keep_open <= out_tvalid ? !out_tlast : bus_open;
    keep_sequence <= out_tvalid ? out_sequence : bus_sequence;
  end

  assign empty = row_count == 2'd0 && !out_tvalid && skid_count == 2'd0;

endmodule
