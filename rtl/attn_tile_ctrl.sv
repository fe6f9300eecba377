// Message side of a tile. Every message port is captured in a flop, and the
// flops are named after the register-file port that they drive. The issue and
// probability messages then move down valid pipelines that gate the lanes'
// stage registers and time the output flops and the accumulator write. The
// control also keeps the K entry of the current key and the two V entries.
module attn_tile_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // message ports
  input  logic         q_valid,
  input  logic         q_set,
  input  logic [3:0]   q_row,
  input  logic [31:0]  q_data,
  input  logic         iss_valid,
  input  logic         iss_set,
  input  logic [3:0]   iss_row,
  input  logic         iss_first,
  input  logic [31:0]  kv_k,
  input  logic         kv_v_valid,
  input  logic         kv_v_sel,
  input  logic [31:0]  kv_v,
  input  logic         prob_valid,
  input  logic         prob_set,
  input  logic [3:0]   prob_row,
  input  logic         prob_first,
  input  logic         prob_v_sel,
  input  logic [7:0]   prob_p,
  input  logic [7:0]   prob_shift,
  input  logic         drain_valid,
  input  logic         drain_set,
  input  logic [3:0]   drain_row,

  // Q write
  output logic         wr_load_enable,
  output logic         wr_load_set,
  output logic [3:0]   wr_load_row,
  output logic [31:0]  wr_load_data,

  // Q read and score pipeline
  output logic         rd_score_enable,
  output logic         rd_score_set,
  output logic [3:0]   rd_score_row,
  output logic [31:0]  key_entry,
  output logic         score_stage1_valid,
  output logic         score_stage2_valid,
  output logic         score_stage3_valid,
  output logic         score_valid,

  // O read and update pipeline
  output logic         rd_update_enable,
  output logic         rd_update_set,
  output logic [3:0]   rd_update_row,
  output logic         update_first,
  output logic [7:0]   update_probability,
  output logic [7:0]   update_shift,
  output logic [31:0]  update_value,
  output logic         update_stage1_valid,
  output logic         update_stage2_valid,

  // O write
  output logic         wr_update_enable,
  output logic         wr_update_set,
  output logic [3:0]   wr_update_row,

  // O read for the drain
  output logic         rd_drain_enable,
  output logic         rd_drain_set,
  output logic [3:0]   rd_drain_row,
  output logic         drain_rvalid
);

  // Reset retiming
  logic reset_retimed;
  logic rst;

  always_ff @(posedge clk) begin
    reset_retimed <= !rst_n;
    rst <= reset_retimed;
  end

  // Message valids
  logic value_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_load_enable <= 1'b0;
      rd_score_enable <= 1'b0;
      value_write <= 1'b0;
      rd_update_enable <= 1'b0;
      rd_drain_enable <= 1'b0;
    end else begin
      wr_load_enable <= q_valid;
      rd_score_enable <= iss_valid;
      value_write <= kv_v_valid;
      rd_update_enable <= prob_valid;
      rd_drain_enable <= drain_valid;
    end
  end

  // Message fields
  logic        key_first;
  logic [31:0] key_data;
  logic        value_select;
  logic [31:0] value_data;
  logic        update_value_select;

  always_ff @(posedge clk) begin
    wr_load_set <= q_set;
    wr_load_row <= q_row;
    wr_load_data <= q_data;
    rd_score_set <= iss_set;
    rd_score_row <= iss_row;
    key_first <= iss_first;
    key_data <= kv_k;
    value_select <= kv_v_sel;
    value_data <= kv_v;
    rd_update_set <= prob_set;
    rd_update_row <= prob_row;
    update_first <= prob_first;
    update_value_select <= prob_v_sel;
    update_probability <= prob_p;
    update_shift <= prob_shift;
    rd_drain_set <= drain_set;
    rd_drain_row <= drain_row;
  end

  // K entry, read by the products one cycle after the first issue of a key
  logic key_clk;

  attn_clock_gate u_key_gate (
    .clk(clk),
    .enable(rd_score_enable && key_first),
    .test_enable(scan_en),
    .gated_clk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_entry <= key_data;
  end

  // V entries
  logic [31:0] value_entry [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_value
    logic value_clk;
    logic [31:0] value_word;

    attn_clock_gate u_value_gate (
      .clk(clk),
      .enable(value_write && value_select == 1'(entry)),
      .test_enable(scan_en),
      .gated_clk(value_clk)
    );

    always_ff @(posedge value_clk) begin
      value_word <= value_data;
    end

    assign value_entry[entry] = value_word;
  end

  assign update_value = value_entry[update_value_select];

  // Score pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      score_stage1_valid <= 1'b0;
      score_stage2_valid <= 1'b0;
      score_stage3_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      score_stage1_valid <= rd_score_enable;
      score_stage2_valid <= score_stage1_valid;
      score_stage3_valid <= score_stage2_valid;
      score_valid <= score_stage3_valid;
    end
  end

  // Update pipeline
  logic       update_stage1_set;
  logic [3:0] update_stage1_row;
  logic       update_stage2_set;
  logic [3:0] update_stage2_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_stage1_valid <= 1'b0;
      update_stage2_valid <= 1'b0;
      wr_update_enable <= 1'b0;
    end else begin
      update_stage1_valid <= rd_update_enable;
      update_stage2_valid <= update_stage1_valid;
      wr_update_enable <= update_stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    update_stage1_set <= rd_update_set;
    update_stage1_row <= rd_update_row;
    update_stage2_set <= update_stage1_set;
    update_stage2_row <= update_stage1_row;
    wr_update_set <= update_stage2_set;
    wr_update_row <= update_stage2_row;
  end

  // Drain
  always_ff @(posedge clk) begin
    if (rst) begin
      drain_rvalid <= 1'b0;
    end else begin
      drain_rvalid <= rd_drain_enable;
    end
  end

endmodule
