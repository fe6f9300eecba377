// Query and accumulator store of one tile, built from flops. Each row of each
// set has its own clock gate, enabled by that row's write, and the write data
// goes to every row of its store with no hold mux. The three read ports each
// select one row of two sets and register it, so a read issued in one cycle
// gives its data from a flop in the next.
module attn_regfile #(
  parameter int RESIDENT_ROWS = 12
) (
  input  logic         clk,
  input  logic         scan_en,

  // Q write from the load port
  input  logic         wr_load_enable,
  input  logic         wr_load_set,
  input  logic [3:0]   wr_load_row,
  input  logic [31:0]  wr_load_data,

  // O write from the update lanes
  input  logic         wr_update_enable,
  input  logic         wr_update_set,
  input  logic [3:0]   wr_update_row,
  input  logic [127:0] wr_update_data,

  // Q read for the score lane
  input  logic         rd_score_enable,
  input  logic         rd_score_set,
  input  logic [3:0]   rd_score_row,
  output logic [31:0]  rd_score_data,

  // O read for the update lanes
  input  logic         rd_update_enable,
  input  logic         rd_update_set,
  input  logic [3:0]   rd_update_row,
  output logic [127:0] rd_update_data,

  // O read for the drain
  input  logic         rd_drain_enable,
  input  logic         rd_drain_set,
  input  logic [3:0]   rd_drain_row,
  output logic [127:0] rd_drain_data
);

  logic [31:0]  query_word [2][RESIDENT_ROWS];
  logic [127:0] output_word [2][RESIDENT_ROWS];

  // Store rows
  for (genvar set = 0; set < 2; set++) begin : g_set
    for (genvar row = 0; row < RESIDENT_ROWS; row++) begin : g_row
      logic        wr_load_row_enable;
      logic        wr_load_row_clk;
      logic [31:0] query_row;
      logic        wr_update_row_enable;
      logic        wr_update_row_clk;
      logic [127:0] output_row;

      assign wr_load_row_enable = wr_load_enable && wr_load_set == 1'(set) && wr_load_row == 4'(row);

      attn_clock_gate u_query_gate (
        .clk(clk),
        .enable(wr_load_row_enable),
        .test_enable(scan_en),
        .gated_clk(wr_load_row_clk)
      );

      always_ff @(posedge wr_load_row_clk) begin
        query_row <= wr_load_data;
      end

      assign wr_update_row_enable = wr_update_enable && wr_update_set == 1'(set) && wr_update_row == 4'(row);

      attn_clock_gate u_output_gate (
        .clk(clk),
        .enable(wr_update_row_enable),
        .test_enable(scan_en),
        .gated_clk(wr_update_row_clk)
      );

      always_ff @(posedge wr_update_row_clk) begin
        output_row <= wr_update_data;
      end

      assign query_word[set][row] = query_row;
      assign output_word[set][row] = output_row;
    end
  end

  // Score read
  logic [31:0] rd_score_word;
  logic        rd_score_clk;

  always_comb begin
    rd_score_word = '0;
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < RESIDENT_ROWS; row++) begin
        if (rd_score_set == 1'(set) && rd_score_row == 4'(row)) begin
          rd_score_word = rd_score_word | query_word[set][row];
        end
      end
    end
  end

  attn_clock_gate u_score_gate (
    .clk(clk),
    .enable(rd_score_enable),
    .test_enable(scan_en),
    .gated_clk(rd_score_clk)
  );

  always_ff @(posedge rd_score_clk) begin
    rd_score_data <= rd_score_word;
  end

  // Update read
  logic [127:0] rd_update_word;
  logic         rd_update_clk;

  always_comb begin
    rd_update_word = '0;
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < RESIDENT_ROWS; row++) begin
        if (rd_update_set == 1'(set) && rd_update_row == 4'(row)) begin
          rd_update_word = rd_update_word | output_word[set][row];
        end
      end
    end
  end

  attn_clock_gate u_update_gate (
    .clk(clk),
    .enable(rd_update_enable),
    .test_enable(scan_en),
    .gated_clk(rd_update_clk)
  );

  always_ff @(posedge rd_update_clk) begin
    rd_update_data <= rd_update_word;
  end

  // Drain read
  logic [127:0] rd_drain_word;
  logic         rd_drain_clk;

  always_comb begin
    rd_drain_word = '0;
    for (int set = 0; set < 2; set++) begin
      for (int row = 0; row < RESIDENT_ROWS; row++) begin
        if (rd_drain_set == 1'(set) && rd_drain_row == 4'(row)) begin
          rd_drain_word = rd_drain_word | output_word[set][row];
        end
      end
    end
  end

  attn_clock_gate u_drain_gate (
    .clk(clk),
    .enable(rd_drain_enable),
    .test_enable(scan_en),
    .gated_clk(rd_drain_clk)
  );

  always_ff @(posedge rd_drain_clk) begin
    rd_drain_data <= rd_drain_word;
  end

endmodule
