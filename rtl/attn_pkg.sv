package attn_pkg;

  // tile boundary latencies, in cycles between tile port cycles
  localparam int TILE_SCORE_LAT = 5;
  localparam int TILE_DRAIN_LAT = 2;
  localparam int TILE_UPDATE_LAT = 5;

  // spine arithmetic
  localparam int SCORE_TREE_LAT = 4;
  localparam int SOFTMAX_LAT = 4;

  // Broadcast stages of the top control. A sequencer decision taken in cycle t
  // is at the tile ports in cycle t + STAGES (PROB_STAGES counts from the
  // softmax output, DRAIN_STAGES to tile column 0, two more for each column
  // further east). KV_STAGES includes the SRAM's own read register.
  localparam int ISS_STAGES = 5;
  localparam int KV_STAGES = 5;
  localparam int PROB_STAGES = 2;
  localparam int Q_STAGES = 3;
  localparam int DRAIN_STAGES = 2;

  // widths
  localparam int PART_W = 39;
  localparam int SUM_W = 43;
  localparam int TAG_W = 8;
  localparam int TILES = 16;

  // softmax tag fields
  localparam int TAG_SET = 0;
  localparam int TAG_ROW_LSB = 1;
  localparam int TAG_MASKED = 5;
  localparam int TAG_FIRST = 6;
  localparam int TAG_VSEL = 7;

endpackage
