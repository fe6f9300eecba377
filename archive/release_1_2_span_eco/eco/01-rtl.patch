diff --git a/rtl/attn_csr.sv b/rtl/attn_csr.sv
index 52badd4..1b77a65 100644
--- a/rtl/attn_csr.sv
+++ b/rtl/attn_csr.sv
@@ -27,6 +27,7 @@ module attn_csr (
   output logic               window_base_written,
   output logic [15:0]        chunk_base,
   output logic [9:0]         chunk_len,
+  output logic [15:0]        span,
   output logic [64*18-1:0]   step_values,
   output logic               seed_req,
   output logic               seed_write,
@@ -51,6 +52,7 @@ module attn_csr (
   localparam logic [11:0] ADDRESS_WINDOW_BASE = 12'h008;
   localparam logic [11:0] ADDRESS_CHUNK_BASE = 12'h00C;
   localparam logic [11:0] ADDRESS_CHUNK_LEN = 12'h010;
+  localparam logic [11:0] ADDRESS_SPAN = 12'h014;
 
   // ---------------------------------------------------------------------------
   // pclk side
@@ -158,6 +160,7 @@ module attn_csr (
   logic       hit_window_base;
   logic       hit_chunk_base;
   logic       hit_chunk_len;
+  logic       hit_span;
   logic       hit_step;
   logic       hit_seed;
   logic [5:0] step_index;
@@ -168,6 +171,7 @@ module attn_csr (
   assign hit_window_base = (request_address == ADDRESS_WINDOW_BASE);
   assign hit_chunk_base = (request_address == ADDRESS_CHUNK_BASE);
   assign hit_chunk_len = (request_address == ADDRESS_CHUNK_LEN);
+  assign hit_span = (request_address == ADDRESS_SPAN);
   assign hit_step = aligned & (request_address[11:8] == 4'h1);
   assign hit_seed = aligned & request_address[11];
   assign step_index = request_address[7:2];
@@ -180,7 +184,7 @@ module attn_csr (
 
   always_comb begin
     refuse = 1'b0;
-    if (!(hit_ctrl | hit_status | hit_window_base | hit_chunk_base | hit_chunk_len | hit_step | hit_seed)) begin
+    if (!(hit_ctrl | hit_status | hit_window_base | hit_chunk_base | hit_chunk_len | hit_span | hit_step | hit_seed)) begin
       refuse = 1'b1;
     end else if (hit_seed) begin
       refuse = !rope_open;
@@ -189,7 +193,7 @@ module attn_csr (
         refuse = request_wdata[2] & !chunk_start_open;
       end else if (hit_window_base | hit_step) begin
         refuse = !rope_open;
-      end else if (hit_chunk_base) begin
+      end else if (hit_chunk_base | hit_span) begin
         refuse = !chunk_start_open;
       end else if (hit_chunk_len) begin
         refuse = !chunk_start_open | !chunk_len_legal;
@@ -217,6 +221,7 @@ module attn_csr (
       window_base_written <= 1'b0;
       chunk_base <= 16'd0;
       chunk_len <= 10'd512;
+      span <= 16'd0;
       sticky <= 4'd0;
     end else begin
       ctrl_abort <= do_write & hit_ctrl & request_wdata[1];
@@ -234,6 +239,9 @@ module attn_csr (
       if (do_write & hit_chunk_len) begin
         chunk_len <= request_wdata[9:0];
       end
+      if (do_write & hit_span) begin
+        span <= request_wdata[15:0];
+      end
       // a new error in the cycle of its clearing write stays set
       if (do_write & hit_status) begin
         sticky <= (sticky & ~request_wdata[11:8]) | sticky_set;
@@ -301,6 +309,8 @@ module attn_csr (
       read_value = {16'd0, chunk_base};
     end else if (hit_chunk_len) begin
       read_value = {22'd0, chunk_len};
+    end else if (hit_span) begin
+      read_value = {16'd0, span};
     end else if (hit_step) begin
       read_value = {{14{step_values[18*step_index+17]}}, step_values[18*step_index +: 18]};
     end
diff --git a/rtl/attn_kv_store.sv b/rtl/attn_kv_store.sv
index 57d7793..7c9d544 100644
--- a/rtl/attn_kv_store.sv
+++ b/rtl/attn_kv_store.sv
@@ -29,7 +29,6 @@ module attn_kv_store
   output logic                 key_full,
   output logic                 value_full,
   output logic [9:0]           stored_count,
-  output logic [9:0]           first_bad,
   output logic                 idle,
   output logic                 err_kv_position,
 
@@ -40,6 +39,7 @@ module attn_kv_store
   input  logic [8:0]           value_read_slot,
   input  logic                 value_read_sel,
   input  logic                 value_read_zero,
+  output logic                 slot_bad,
 
   // tile ports
   output logic [TILES*32-1:0]  kv_k,
@@ -49,15 +49,13 @@ module attn_kv_store
 );
 
   localparam int GROUPS = TILES / 4;
-  localparam logic [9:0] NO_SLOT = 10'd512;
+  localparam int MARK_GROUPS = 16;
 
   // slot counters
   logic [9:0]  key_fill;
   logic [9:0]  value_fill;
   logic [9:0]  key_stored;
   logic [9:0]  value_stored;
-  logic [9:0]  key_first_bad;
-  logic [9:0]  value_first_bad;
 
   // row in progress
   logic        row_active;
@@ -75,6 +73,15 @@ module attn_kv_store
   logic        clear_waiting;
   logic        clear_now;
 
+  // bad marks
+  logic         mark_write;
+  logic [8:0]   mark_write_slot;
+  logic         mark_clear;
+  logic [511:0] bad_mark;
+  logic [8:0]   mark_slot;
+  logic [MARK_GROUPS-1:0] mark_group;
+  logic [3:0]   mark_group_index;
+
   // pending word writes
   logic [GROUPS-1:0] pending;
   logic [GROUPS-1:0] pending_value;
@@ -131,8 +138,6 @@ module attn_kv_store
     if (rst || clear_now) begin
       key_fill <= 10'd0;
       value_fill <= 10'd0;
-      key_first_bad <= NO_SLOT;
-      value_first_bad <= NO_SLOT;
       row_active <= 1'b0;
     end else if (ctrl_abort) begin
       row_active <= 1'b0;
@@ -154,12 +159,6 @@ module attn_kv_store
 
       if (row_end) begin
         row_active <= 1'b0;
-        if (row_marked && !row_value && key_first_bad == NO_SLOT) begin
-          key_first_bad <= {1'b0, row_slot};
-        end
-        if (row_marked && row_value && value_first_bad == NO_SLOT) begin
-          value_first_bad <= {1'b0, row_slot};
-        end
       end
     end
   end
@@ -210,13 +209,46 @@ module attn_kv_store
   always_ff @(posedge clk) begin
     if (rst) begin
       stored_count <= 10'd0;
-      first_bad <= NO_SLOT;
     end else begin
       stored_count <= (key_stored < value_stored) ? key_stored : value_stored;
-      first_bad <= (key_first_bad < value_first_bad) ? key_first_bad : value_first_bad;
     end
   end
 
+  // Set and clear reach the 512 marks a cycle late, from flops of their own,
+  // so that the decode and the clear fanout stay off the existing nets. No row
+  // of the new chunk ends and no block reads a mark within that cycle, and a
+  // set that meets the clear belongs to the old chunk.
+  always_ff @(posedge clk) begin
+    mark_write <= row_end && row_marked;
+    mark_write_slot <= row_slot;
+    mark_clear <= rst || clear_now;
+  end
+
+  always_ff @(posedge clk) begin
+    if (mark_clear) begin
+      bad_mark <= '0;
+    end else if (mark_write) begin
+      bad_mark[mark_write_slot] <= 1'b1;
+    end
+  end
+
+  // Mark of the slot read for the sequencer, in two registered steps from a
+  // copy of the read slot. It follows key_read_slot by three cycles.
+  always_ff @(posedge clk) begin
+    mark_slot <= key_read_slot;
+  end
+
+  always_ff @(posedge clk) begin
+    for (int group = 0; group < MARK_GROUPS; group++) begin
+      mark_group[group] <= bad_mark[32 * group + int'(mark_slot[4:0])];
+    end
+    mark_group_index <= mark_slot[8:5];
+  end
+
+  always_ff @(posedge clk) begin
+    slot_bad <= mark_group[mark_group_index];
+  end
+
   // reads due in this cycle, per bank
   for (genvar bank = 0; bank < 2; bank++) begin : g_due
     assign key_due[bank] = key_read && key_read_slot[8] == 1'(bank);
diff --git a/rtl/attn_sequencer.sv b/rtl/attn_sequencer.sv
index 173be75..ca6c87c 100644
--- a/rtl/attn_sequencer.sv
+++ b/rtl/attn_sequencer.sv
@@ -14,6 +14,7 @@ module attn_sequencer
   input  logic                  scan_en,
   input  logic [15:0]           chunk_base,
   input  logic [9:0]            chunk_len,
+  input  logic [15:0]           span,
   input  logic                  ctrl_abort,
 
   // converted stream
@@ -37,7 +38,6 @@ module attn_sequencer
   input  logic                  key_full,
   input  logic                  value_full,
   input  logic [9:0]            stored_count,
-  input  logic [9:0]            first_bad,
   input  logic                  store_idle,
 
   // store reads
@@ -47,6 +47,7 @@ module attn_sequencer
   output logic [8:0]            value_read_slot,
   output logic                  value_read_sel,
   output logic                  value_read_zero,
+  input  logic                  slot_bad,
 
   // softmax
   output logic                  score_valid,
@@ -123,6 +124,11 @@ module attn_sequencer
   // the issue leaves from this stage of the tag line
   localparam int ISSUE_TAP = ISS_STAGES - 3;
 
+  // The store's bad mark of the issued key meets this stage of the tag line:
+  // key_read_slot follows the decision by one cycle and the mark follows
+  // key_read_slot by three.
+  localparam int MARK_TAP = 3;
+
   typedef enum logic [1:0] {
     SET_FREE,
     SET_CLOSED,
@@ -191,8 +197,6 @@ module attn_sequencer
   logic [15:0] block_position [2][ROWS];
   logic [1:0]  block_head [2][ROWS];
   logic        block_bad [2][ROWS];
-  logic [8:0]  block_last [2];
-  logic        block_clear [2];
 
   // issue
   logic        running;
@@ -217,8 +221,16 @@ module attn_sequencer
   logic [3:0]  tag_row;
   logic [15:0] tag_position;
   logic [16:0] tag_key_position;
+  logic [17:0] tag_key_limit;
+  logic [15:0] tag_row_position;
+  logic        span_masked;
   logic [3:0]  start_count;
 
+  // bad keys seen by each row
+  logic [3:0]  mark_row;
+  logic        mark_hit;
+  logic        visible_bad [2][ROWS];
+
   // tag line, from the decision to the softmax input
   logic        tag_valid [TAG_STAGES];
   logic [TAG_W-1:0] tag [TAG_STAGES];
@@ -263,7 +275,6 @@ module attn_sequencer
   logic        lookup_last;
   logic [15:0] lookup_position;
   logic [1:0]  lookup_head;
-  logic [16:0] bad_position;
   logic        lookup_error;
   logic        blocks_free;
   logic        sequencer_idle;
@@ -593,16 +604,12 @@ module attn_sequencer
     );
 
     logic [3:0]  count;
-    logic [8:0]  last;
-    logic        clear;
     logic [15:0] position [ROWS];
     logic [1:0]  head_index [ROWS];
     logic        bad [ROWS];
 
     always_ff @(posedge record_clk) begin
       count <= load_count[s];
-      last <= load_last[s];
-      clear <= load_clear[s];
       for (int r = 0; r < ROWS; r++) begin
         position[r] <= load_position[s][r];
         head_index[r] <= load_head[s][r];
@@ -611,8 +618,6 @@ module attn_sequencer
     end
 
     assign block_count[s] = count;
-    assign block_last[s] = last;
-    assign block_clear[s] = clear;
     assign block_position[s] = position;
     assign block_head[s] = head_index;
     assign block_bad[s] = bad;
@@ -653,15 +658,37 @@ module attn_sequencer
     tag[0][TAG_VSEL] <= value_select;
     tag_key_first[0] <= row == 4'd0;
     tag_key_position <= key_position;
+
+    // The span compare works on registered copies of the key limit and the
+    // row's position and joins the mask at stage 3, so that the masked stage
+    // keeps its depth.
+    tag_key_limit <= {1'b0, tag_key_position} + {2'd0, span};
+    tag_row_position <= tag_position;
+    span_masked <= span != 16'd0 && tag_key_limit <= {2'd0, tag_row_position};
     for (int i = 1; i < TAG_STAGES; i++) begin
       tag[i] <= tag[i-1];
     end
     tag[1][TAG_MASKED] <= masked;
+    tag[3][TAG_MASKED] <= tag[2][TAG_MASKED] || span_masked;
     for (int i = 1; i <= ISSUE_TAP; i++) begin
       tag_key_first[i] <= tag_key_first[i-1];
     end
   end
 
+  // visible bad keys, restarted by the first key of a block like the row's sums
+  assign mark_row = tag[MARK_TAP][TAG_ROW_LSB +: 4];
+  assign mark_hit = slot_bad && !tag[MARK_TAP][TAG_MASKED];
+
+  always_ff @(posedge clk) begin
+    for (int s = 0; s < 2; s++) begin
+      for (int r = 0; r < ROWS; r++) begin
+        if (tag_valid[MARK_TAP] && tag[MARK_TAP][TAG_SET] == 1'(s) && mark_row == 4'(r)) begin
+          visible_bad[s][r] <= mark_hit || (!tag[MARK_TAP][TAG_FIRST] && visible_bad[s][r]);
+        end
+      end
+    end
+  end
+
   assign score_valid = tag_valid[TAG_STAGES-1];
   assign score_tag = tag[TAG_STAGES-1];
 
@@ -840,13 +867,10 @@ module attn_sequencer
   assign ml_rd_set = fetch_set;
   assign ml_rd_row = fetch_row;
 
-  // The first bad slot decides the row's error flag: it is flagged if that
-  // slot was visited and not masked for the row.
+  // error bit of the drained row
   assign lookup_position = (lookup_row < 4'(ROWS)) ? block_position[lookup_set][lookup_row[ROW_W-1:0]] : 16'd0;
   assign lookup_head = (lookup_row < 4'(ROWS)) ? block_head[lookup_set][lookup_row[ROW_W-1:0]] : 2'd0;
-  assign bad_position = {1'b0, chunk_base} + {7'd0, first_bad};
-  assign lookup_error = ((lookup_row < 4'(ROWS)) && block_bad[lookup_set][lookup_row[ROW_W-1:0]])
-                      || (!block_clear[lookup_set] && first_bad <= {1'b0, block_last[lookup_set]} && bad_position <= {1'b0, lookup_position});
+  assign lookup_error = (lookup_row < 4'(ROWS)) && (block_bad[lookup_set][lookup_row[ROW_W-1:0]] || visible_bad[lookup_set][lookup_row[ROW_W-1:0]]);
 
   attn_clock_gate u_request_gate (
     .clk(clk),
diff --git a/rtl/daejeon_attn.sv b/rtl/daejeon_attn.sv
index 93d8734..08f4ea0 100644
--- a/rtl/daejeon_attn.sv
+++ b/rtl/daejeon_attn.sv
@@ -60,6 +60,7 @@ module daejeon_attn
   logic              window_base_written;
   logic [15:0]       chunk_base;
   logic [9:0]        chunk_len;
+  logic [15:0]       span;
   logic [64*18-1:0]  step_values;
   logic              seed_req;
   logic              seed_write;
@@ -111,7 +112,6 @@ module daejeon_attn
   logic              key_full;
   logic              value_full;
   logic [9:0]        stored_count;
-  logic [9:0]        first_bad;
   logic              store_idle;
   logic              key_read;
   logic [8:0]        key_read_slot;
@@ -119,6 +119,7 @@ module daejeon_attn
   logic [8:0]        value_read_slot;
   logic              value_read_sel;
   logic              value_read_zero;
+  logic              slot_bad;
 
   // spine arithmetic
   logic              score_sum_valid;
@@ -300,6 +301,7 @@ module daejeon_attn
     .window_base_written(window_base_written),
     .chunk_base(chunk_base),
     .chunk_len(chunk_len),
+    .span(span),
     .step_values(step_values),
     .seed_req(seed_req),
     .seed_write(seed_write),
@@ -338,7 +340,6 @@ module daejeon_attn
     .key_full(key_full),
     .value_full(value_full),
     .stored_count(stored_count),
-    .first_bad(first_bad),
     .idle(store_idle),
     .err_kv_position(err_kv_position),
     .key_read(key_read),
@@ -347,6 +348,7 @@ module daejeon_attn
     .value_read_slot(value_read_slot),
     .value_read_sel(value_read_sel),
     .value_read_zero(value_read_zero),
+    .slot_bad(slot_bad),
     .kv_k(kv_k),
     .kv_v_valid(kv_v_valid),
     .kv_v_sel(kv_v_sel),
@@ -361,6 +363,7 @@ module daejeon_attn
     .scan_en(scan_en),
     .chunk_base(chunk_base),
     .chunk_len(chunk_len),
+    .span(span),
     .ctrl_abort(ctrl_abort),
     .conv_valid(conv_valid),
     .conv_ready(conv_ready),
@@ -380,7 +383,6 @@ module daejeon_attn
     .key_full(key_full),
     .value_full(value_full),
     .stored_count(stored_count),
-    .first_bad(first_bad),
     .store_idle(store_idle),
     .key_read(key_read),
     .key_read_slot(key_read_slot),
@@ -388,6 +390,7 @@ module daejeon_attn
     .value_read_slot(value_read_slot),
     .value_read_sel(value_read_sel),
     .value_read_zero(value_read_zero),
+    .slot_bad(slot_bad),
     .score_valid(score_valid),
     .score_tag(score_tag),
     .softmax_valid(softmax_valid),
