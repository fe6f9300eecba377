// One tile of the engine: four head-dimension columns of the resident query
// rows and their FP32 accumulators. An issue reads a query row and gives its
// partial score against the current key five cycles later, a probability reads
// an accumulator row, updates its four columns and writes it back four cycles
// later, and a drain reads an accumulator row out two cycles later.
module attn_tile #(
  parameter int RESIDENT_ROWS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // query load
  input  logic         q_valid,
  input  logic         q_set,
  input  logic [3:0]   q_row,
  input  logic [31:0]  q_data,

  // issue
  input  logic         iss_valid,
  input  logic         iss_set,
  input  logic [3:0]   iss_row,
  input  logic         iss_first,

  // key and value
  input  logic [31:0]  kv_k,
  input  logic         kv_v_valid,
  input  logic         kv_v_sel,
  input  logic [31:0]  kv_v,

  // partial score
  output logic         score_valid,
  output logic [38:0]  score,

  // probability
  input  logic         prob_valid,
  input  logic         prob_set,
  input  logic [3:0]   prob_row,
  input  logic         prob_first,
  input  logic         prob_v_sel,
  input  logic [7:0]   prob_p,
  input  logic [7:0]   prob_shift,

  // drain
  input  logic         drain_valid,
  input  logic         drain_set,
  input  logic [3:0]   drain_row,
  output logic         drain_rvalid,
  output logic [127:0] drain_rdata
);

  // Chains are stitched in the layout
  assign scan_out = 4'd0;

  logic         wr_load_enable;
  logic         wr_load_set;
  logic [3:0]   wr_load_row;
  logic [31:0]  wr_load_data;
  logic         rd_score_enable;
  logic         rd_score_set;
  logic [3:0]   rd_score_row;
  logic [31:0]  rd_score_data;
  logic [31:0]  key_entry;
  logic         score_stage1_valid;
  logic         score_stage2_valid;
  logic         score_stage3_valid;
  logic         rd_update_enable;
  logic         rd_update_set;
  logic [3:0]   rd_update_row;
  logic [127:0] rd_update_data;
  logic         update_first;
  logic [7:0]   update_probability;
  logic [7:0]   update_shift;
  logic [31:0]  update_value;
  logic         update_stage1_valid;
  logic         update_stage2_valid;
  logic         wr_update_enable;
  logic         wr_update_set;
  logic [3:0]   wr_update_row;
  logic [127:0] wr_update_data;
  logic         rd_drain_enable;
  logic         rd_drain_set;
  logic [3:0]   rd_drain_row;

  attn_tile_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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
    .wr_load_enable(wr_load_enable),
    .wr_load_set(wr_load_set),
    .wr_load_row(wr_load_row),
    .wr_load_data(wr_load_data),
    .rd_score_enable(rd_score_enable),
    .rd_score_set(rd_score_set),
    .rd_score_row(rd_score_row),
    .key_entry(key_entry),
    .score_stage1_valid(score_stage1_valid),
    .score_stage2_valid(score_stage2_valid),
    .score_stage3_valid(score_stage3_valid),
    .score_valid(score_valid),
    .rd_update_enable(rd_update_enable),
    .rd_update_set(rd_update_set),
    .rd_update_row(rd_update_row),
    .update_first(update_first),
    .update_probability(update_probability),
    .update_shift(update_shift),
    .update_value(update_value),
    .update_stage1_valid(update_stage1_valid),
    .update_stage2_valid(update_stage2_valid),
    .wr_update_enable(wr_update_enable),
    .wr_update_set(wr_update_set),
    .wr_update_row(wr_update_row),
    .rd_drain_enable(rd_drain_enable),
    .rd_drain_set(rd_drain_set),
    .rd_drain_row(rd_drain_row),
    .drain_rvalid(drain_rvalid)
  );

  attn_regfile #(
    .RESIDENT_ROWS(RESIDENT_ROWS)
  ) u_regfile (
    .clk(clk),
    .scan_en(scan_en),
    .wr_load_enable(wr_load_enable),
    .wr_load_set(wr_load_set),
    .wr_load_row(wr_load_row),
    .wr_load_data(wr_load_data),
    .wr_update_enable(wr_update_enable),
    .wr_update_set(wr_update_set),
    .wr_update_row(wr_update_row),
    .wr_update_data(wr_update_data),
    .rd_score_enable(rd_score_enable),
    .rd_score_set(rd_score_set),
    .rd_score_row(rd_score_row),
    .rd_score_data(rd_score_data),
    .rd_update_enable(rd_update_enable),
    .rd_update_set(rd_update_set),
    .rd_update_row(rd_update_row),
    .rd_update_data(rd_update_data),
    .rd_drain_enable(rd_drain_enable),
    .rd_drain_set(rd_drain_set),
    .rd_drain_row(rd_drain_row),
    .rd_drain_data(drain_rdata)
  );

  attn_score_lane u_score_lane (
    .clk(clk),
    .scan_en(scan_en),
    .query_valid(score_stage1_valid),
    .query(rd_score_data),
    .key(key_entry),
    .product_valid(score_stage2_valid),
    .pair_valid(score_stage3_valid),
    .score(score)
  );

  for (genvar column = 0; column < 4; column++) begin : g_column
    attn_update_lane u_update_lane (
      .clk(clk),
      .scan_en(scan_en),
      .message_valid(rd_update_enable),
      .probability(update_probability),
      .shift(update_shift),
      .first(update_first),
      .value(update_value[8*column +: 8]),
      .stage1_valid(update_stage1_valid),
      .accumulator(rd_update_data[32*column +: 32]),
      .stage2_valid(update_stage2_valid),
      .result(wr_update_data[32*column +: 32])
    );
  end

endmodule
