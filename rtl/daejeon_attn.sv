// Daejeon-ATTN top level: the west ingress and RoPE, the K and V store, the
// sequencer, the score tree and softmax at the center of the spine, the east
// egress, the APB registers, and the sixteen tiles on either side of the spine.
module daejeon_attn
  import attn_pkg::*;
#(
  parameter int RESIDENT_ROWS = 12
) (
  input  logic          clk,
  input  logic          pclk,
  input  logic          rst_n,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // ingress stream
  input  logic [63:0]   in_tdata,
  input  logic [20:0]   in_tuser,
  input  logic          in_tlast,
  input  logic          in_tvalid,
  output logic          in_tready,

  // egress stream
  output logic [255:0]  out_tdata,
  output logic [82:0]   out_tuser,
  output logic          out_tlast,
  output logic          out_tvalid,
  input  logic          out_tready,

  // APB
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // Chains are stitched in the layout
  assign scan_out = 8'd0;

  // resets
  logic              rst_n_released;
  logic              presetn_released;
  logic [1:0]        reset_pipe;
  logic [1:0]        preset_pipe;
  logic              rst;
  logic              prst;
  logic [TILES-1:0]  tile_rst_n;

  // control and status
  logic              ctrl_enable;
  logic              ctrl_abort;
  logic              ctrl_chunk_start;
  logic [15:0]       window_base;
  logic              window_base_written;
  logic [15:0]       chunk_base;
  logic [9:0]        chunk_len;
  logic [15:0]       span;
  logic [64*18-1:0]  step_values;
  logic              seed_req;
  logic              seed_write;
  logic [8:0]        seed_word;
  logic [17:0]       seed_wdata;
  logic              seed_ack;
  logic [17:0]       seed_rdata;
  logic              rope_open;
  logic              rope_empty;
  logic              status_window_wait;
  logic              status_flushing;
  logic              status_idle;
  logic              chunk_start_open;
  logic              ingress_at_boundary;
  logic              err_nan;
  logic              err_rope_sequence;
  logic              err_frame;
  logic              err_kv_position;

  // ingress to RoPE
  logic              ingress_valid;
  logic              ingress_take;
  logic [63:0]       ingress_data;
  logic [1:0]        ingress_kind;
  logic [15:0]       ingress_position;
  logic [1:0]        ingress_head;
  logic              ingress_pass_end;
  logic [3:0]        ingress_index;
  logic              ingress_bad;

  // converted stream
  logic              conv_valid;
  logic              conv_ready;
  logic [1:0]        conv_kind;
  logic [15:0]       conv_position;
  logic [1:0]        conv_head;
  logic              conv_pass_end;
  logic [3:0]        conv_beat;
  logic [31:0]       conv_data;
  logic              conv_bad;

  // sequencer and store
  logic              store_beat_valid;
  logic              store_beat_value;
  logic [3:0]        store_beat_index;
  logic [15:0]       store_beat_position;
  logic              store_beat_bad;
  logic [31:0]       store_beat_data;
  logic              key_full;
  logic              value_full;
  logic [9:0]        stored_count;
  logic              store_idle;
  logic              key_read;
  logic [8:0]        key_read_slot;
  logic              value_read;
  logic [8:0]        value_read_slot;
  logic              value_read_sel;
  logic              value_read_zero;
  logic              slot_bad;

  // spine arithmetic
  logic              score_sum_valid;
  logic [SUM_W-1:0]  score_sum;
  logic              score_valid;
  logic [TAG_W-1:0]  score_tag;
  logic              softmax_valid;
  logic [7:0]        softmax_p;
  logic [7:0]        softmax_shift;
  logic [TAG_W-1:0]  softmax_tag;
  logic              ml_rd_set;
  logic [3:0]        ml_rd_row;
  logic [31:0]       ml_m;
  logic [31:0]       ml_l;

  // drain
  logic              drain_request_valid;
  logic              drain_request_set;
  logic [3:0]        drain_request_row;
  logic              drain_request_last;
  logic [82:0]       drain_request_user;
  logic              drain_request_ready;
  logic              drain_done;
  logic              drain_done_set;
  logic              egress_empty;

  // tile ports
  logic [TILES-1:0]         q_valid;
  logic [TILES-1:0]         q_set;
  logic [TILES*4-1:0]       q_row;
  logic [TILES*32-1:0]      q_data;
  logic [TILES-1:0]         iss_valid;
  logic [TILES-1:0]         iss_set;
  logic [TILES*4-1:0]       iss_row;
  logic [TILES-1:0]         iss_first;
  logic [TILES*32-1:0]      kv_k;
  logic [TILES-1:0]         kv_v_valid;
  logic [TILES-1:0]         kv_v_sel;
  logic [TILES*32-1:0]      kv_v;
  logic [TILES-1:0]         score_valid_tile;
  logic [TILES*PART_W-1:0]  score_tile;
  logic [TILES-1:0]         prob_valid;
  logic [TILES-1:0]         prob_set;
  logic [TILES*4-1:0]       prob_row;
  logic [TILES-1:0]         prob_first;
  logic [TILES-1:0]         prob_v_sel;
  logic [TILES*8-1:0]       prob_p;
  logic [TILES*8-1:0]       prob_shift;
  logic [TILES-1:0]         drain_valid;
  logic [TILES-1:0]         drain_set;
  logic [TILES*4-1:0]       drain_row;
  logic [TILES-1:0]         drain_rvalid;
  logic [TILES*128-1:0]     drain_rdata;
  logic [TILES*4-1:0]       tile_scan_out;

  // ---------------------------------------------------------------------------
  // Resets: asynchronous assertion, synchronous release, then two plain flops,
  // so that the logic sees a synchronous active-high reset.

  attn_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_released)
  );

  always_ff @(posedge clk) begin
    reset_pipe[0] <= !rst_n_released;
    reset_pipe[1] <= reset_pipe[0];
  end

  assign rst = reset_pipe[1];

  attn_reset_sync u_preset_sync (
    .clk(pclk),
    .rst_n_in(presetn),
    .test_mode(test_mode),
    .rst_n_out(presetn_released)
  );

  always_ff @(posedge pclk) begin
    preset_pipe[0] <= !presetn_released;
    preset_pipe[1] <= preset_pipe[0];
  end

  assign prst = preset_pipe[1];

  // one flop beside each tile
  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{!rst}};
  end

  // ---------------------------------------------------------------------------
  // Front end

  attn_ingress u_ingress (
    .clk(clk),
    .rst(rst),
    .port_rst(reset_pipe[0]),
    .scan_en(scan_en),
    .in_tdata(in_tdata),
    .in_tuser(in_tuser),
    .in_tlast(in_tlast),
    .in_tvalid(in_tvalid),
    .in_tready(in_tready),
    .ctrl_enable(ctrl_enable),
    .ctrl_abort(ctrl_abort),
    .beat_valid(ingress_valid),
    .beat_take(ingress_take),
    .beat_data(ingress_data),
    .beat_kind(ingress_kind),
    .beat_position(ingress_position),
    .beat_head(ingress_head),
    .beat_pass_end(ingress_pass_end),
    .beat_index(ingress_index),
    .beat_bad(ingress_bad),
    .ingress_at_boundary(ingress_at_boundary),
    .status_flushing(status_flushing),
    .err_frame(err_frame)
  );

  attn_rope u_rope (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .beat_valid(ingress_valid),
    .beat_take(ingress_take),
    .beat_data(ingress_data),
    .beat_kind(ingress_kind),
    .beat_position(ingress_position),
    .beat_head(ingress_head),
    .beat_pass_end(ingress_pass_end),
    .beat_index(ingress_index),
    .beat_bad(ingress_bad),
    .ctrl_abort(ctrl_abort),
    .window_base(window_base),
    .window_base_written(window_base_written),
    .step_values(step_values),
    .seed_req(seed_req),
    .seed_write(seed_write),
    .seed_word(seed_word),
    .seed_wdata(seed_wdata),
    .seed_ack(seed_ack),
    .seed_rdata(seed_rdata),
    .rope_open(rope_open),
    .rope_empty(rope_empty),
    .status_window_wait(status_window_wait),
    .err_nan(err_nan),
    .err_rope_sequence(err_rope_sequence),
    .conv_valid(conv_valid),
    .conv_ready(conv_ready),
    .conv_kind(conv_kind),
    .conv_position(conv_position),
    .conv_head(conv_head),
    .conv_pass_end(conv_pass_end),
    .conv_beat(conv_beat),
    .conv_data(conv_data),
    .conv_bad(conv_bad)
  );

  attn_csr u_csr (
    .clk(clk),
    .rst(rst),
    .pclk(pclk),
    .prst(prst),
    .scan_en(scan_en),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ctrl_enable(ctrl_enable),
    .ctrl_abort(ctrl_abort),
    .ctrl_chunk_start(ctrl_chunk_start),
    .window_base(window_base),
    .window_base_written(window_base_written),
    .chunk_base(chunk_base),
    .chunk_len(chunk_len),
    .span(span),
    .step_values(step_values),
    .seed_req(seed_req),
    .seed_write(seed_write),
    .seed_word(seed_word),
    .seed_wdata(seed_wdata),
    .seed_ack(seed_ack),
    .seed_rdata(seed_rdata),
    .rope_open(rope_open),
    .status_window_wait(status_window_wait),
    .status_flushing(status_flushing),
    .status_idle(status_idle),
    .chunk_start_open(chunk_start_open),
    .err_nan(err_nan),
    .err_rope_sequence(err_rope_sequence),
    .err_frame(err_frame),
    .err_kv_position(err_kv_position)
  );

  // ---------------------------------------------------------------------------
  // Spine control

  attn_kv_store u_kv_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chunk_base(chunk_base),
    .chunk_len(chunk_len),
    .ctrl_chunk_start(ctrl_chunk_start),
    .ctrl_abort(ctrl_abort),
    .beat_valid(store_beat_valid),
    .beat_value(store_beat_value),
    .beat_index(store_beat_index),
    .beat_position(store_beat_position),
    .beat_bad(store_beat_bad),
    .beat_data(store_beat_data),
    .key_full(key_full),
    .value_full(value_full),
    .stored_count(stored_count),
    .idle(store_idle),
    .err_kv_position(err_kv_position),
    .key_read(key_read),
    .key_read_slot(key_read_slot),
    .value_read(value_read),
    .value_read_slot(value_read_slot),
    .value_read_sel(value_read_sel),
    .value_read_zero(value_read_zero),
    .slot_bad(slot_bad),
    .kv_k(kv_k),
    .kv_v_valid(kv_v_valid),
    .kv_v_sel(kv_v_sel),
    .kv_v(kv_v)
  );

  attn_sequencer #(
    .RESIDENT_ROWS(RESIDENT_ROWS)
  ) u_sequencer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .chunk_base(chunk_base),
    .chunk_len(chunk_len),
    .span(span),
    .ctrl_abort(ctrl_abort),
    .conv_valid(conv_valid),
    .conv_ready(conv_ready),
    .conv_kind(conv_kind),
    .conv_position(conv_position),
    .conv_head(conv_head),
    .conv_pass_end(conv_pass_end),
    .conv_beat(conv_beat),
    .conv_data(conv_data),
    .conv_bad(conv_bad),
    .beat_valid(store_beat_valid),
    .beat_value(store_beat_value),
    .beat_index(store_beat_index),
    .beat_position(store_beat_position),
    .beat_bad(store_beat_bad),
    .beat_data(store_beat_data),
    .key_full(key_full),
    .value_full(value_full),
    .stored_count(stored_count),
    .store_idle(store_idle),
    .key_read(key_read),
    .key_read_slot(key_read_slot),
    .value_read(value_read),
    .value_read_slot(value_read_slot),
    .value_read_sel(value_read_sel),
    .value_read_zero(value_read_zero),
    .slot_bad(slot_bad),
    .score_valid(score_valid),
    .score_tag(score_tag),
    .softmax_valid(softmax_valid),
    .softmax_p(softmax_p),
    .softmax_shift(softmax_shift),
    .softmax_tag(softmax_tag),
    .ml_rd_set(ml_rd_set),
    .ml_rd_row(ml_rd_row),
    .ml_m(ml_m),
    .ml_l(ml_l),
    .drain_request_valid(drain_request_valid),
    .drain_request_set(drain_request_set),
    .drain_request_row(drain_request_row),
    .drain_request_last(drain_request_last),
    .drain_request_user(drain_request_user),
    .drain_request_ready(drain_request_ready),
    .drain_done(drain_done),
    .drain_done_set(drain_done_set),
    .egress_empty(egress_empty),
    .ingress_at_boundary(ingress_at_boundary),
    .rope_empty(rope_empty),
    .status_idle(status_idle),
    .chunk_start_open(chunk_start_open),
    .q_valid(q_valid),
    .q_set(q_set),
    .q_row(q_row),
    .q_data(q_data),
    .iss_valid(iss_valid),
    .iss_set(iss_set),
    .iss_row(iss_row),
    .iss_first(iss_first),
    .prob_valid(prob_valid),
    .prob_set(prob_set),
    .prob_row(prob_row),
    .prob_first(prob_first),
    .prob_v_sel(prob_v_sel),
    .prob_p(prob_p),
    .prob_shift(prob_shift)
  );

  // ---------------------------------------------------------------------------
  // Spine arithmetic. The sequencer's tag line, not the tree's valid, qualifies
  // each score, so that an abort also stops the softmax updates in flight.

  attn_score_tree u_score_tree (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tile_score(score_tile),
    .tile_score_valid(score_valid_tile[0]),
    .sum_valid(score_sum_valid),
    .sum(score_sum)
  );

  attn_softmax #(
    .RESIDENT_ROWS(RESIDENT_ROWS)
  ) u_softmax (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_sum(score_sum),
    .score_tag(score_tag),
    .prob_valid(softmax_valid),
    .prob_p(softmax_p),
    .prob_shift(softmax_shift),
    .prob_tag(softmax_tag),
    .ml_rd_set(ml_rd_set),
    .ml_rd_row(ml_rd_row),
    .ml_m(ml_m),
    .ml_l(ml_l)
  );

  // ---------------------------------------------------------------------------
  // Egress

  attn_egress u_egress (
    .clk(clk),
    .rst(rst),
    .port_rst(reset_pipe[0]),
    .scan_en(scan_en),
    .ctrl_abort(ctrl_abort),
    .drain_request_valid(drain_request_valid),
    .drain_request_set(drain_request_set),
    .drain_request_row(drain_request_row),
    .drain_request_last(drain_request_last),
    .drain_request_user(drain_request_user),
    .drain_request_ready(drain_request_ready),
    .drain_done(drain_done),
    .drain_done_set(drain_done_set),
    .empty(egress_empty),
    .drain_valid(drain_valid),
    .drain_set(drain_set),
    .drain_row(drain_row),
    .drain_rvalid(drain_rvalid),
    .drain_rdata(drain_rdata),
    .out_tvalid(out_tvalid),
    .out_tready(out_tready),
    .out_tdata(out_tdata),
    .out_tuser(out_tuser),
    .out_tlast(out_tlast)
  );

  // ---------------------------------------------------------------------------
  // Tiles. Tile 2x is the north tile and 2x+1 the south tile of column x.

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    attn_tile #(
      .RESIDENT_ROWS(RESIDENT_ROWS)
    ) u_tile (
      .clk(clk),
      .rst_n(tile_rst_n[t]),
      .scan_en(scan_en),
      .scan_in(4'd0),
      .scan_out(tile_scan_out[4*t +: 4]),
      .q_valid(q_valid[t]),
      .q_set(q_set[t]),
      .q_row(q_row[4*t +: 4]),
      .q_data(q_data[32*t +: 32]),
      .iss_valid(iss_valid[t]),
      .iss_set(iss_set[t]),
      .iss_row(iss_row[4*t +: 4]),
      .iss_first(iss_first[t]),
      .kv_k(kv_k[32*t +: 32]),
      .kv_v_valid(kv_v_valid[t]),
      .kv_v_sel(kv_v_sel[t]),
      .kv_v(kv_v[32*t +: 32]),
      .score_valid(score_valid_tile[t]),
      .score(score_tile[PART_W*t +: PART_W]),
      .prob_valid(prob_valid[t]),
      .prob_set(prob_set[t]),
      .prob_row(prob_row[4*t +: 4]),
      .prob_first(prob_first[t]),
      .prob_v_sel(prob_v_sel[t]),
      .prob_p(prob_p[8*t +: 8]),
      .prob_shift(prob_shift[8*t +: 8]),
      .drain_valid(drain_valid[t]),
      .drain_set(drain_set[t]),
      .drain_row(drain_row[4*t +: 4]),
      .drain_rvalid(drain_rvalid[t]),
      .drain_rdata(drain_rdata[128*t +: 128])
    );
  end

endmodule
