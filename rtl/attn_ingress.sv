// Ingress of the BF16 row stream. Every in_ pin goes straight into a flop at the
// west edge, and in_tready comes from a flop, so the credit count below reserves
// FIFO space for the beat in the input flops and for the grant now on the pins.
// The framing counter cuts the stream into 16-beat rows, marks rows whose tlast
// is out of place, drops rows of the reserved kind, and after a row whose last
// beat lacked tlast discards up to the next tlast. Abort empties the FIFO and
// discards whole rows until enable is written again.
module attn_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        scan_en,

  input  logic [63:0] in_tdata,
  input  logic [20:0] in_tuser,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  input  logic        ctrl_enable,
  input  logic        ctrl_abort,

  output logic        beat_valid,
  input  logic        beat_take,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_kind,
  output logic [15:0] beat_position,
  output logic [1:0]  beat_head,
  output logic        beat_pass_end,
  output logic [3:0]  beat_index,
  output logic        beat_bad,

  output logic        ingress_at_boundary,
  output logic        status_flushing,
  output logic        err_frame
);

  localparam int DEPTH = 4;
  localparam logic [1:0] KIND_RESERVED = 2'd3;

  // input flops at the pins
  logic        pin_clk;
  logic [63:0] pin_data;
  logic [20:0] pin_user;
  logic        pin_last;
  logic        pin_valid;
  logic        pin_granted;

  attn_clock_gate u_gate_pins (
    .clk(clk),
    .enable(in_tready),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= in_tdata;
    pin_user <= in_tuser;
    pin_last <= in_tlast;
  end

  always_ff @(posedge clk) begin
    pin_valid <= in_tvalid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_granted <= 1'b0;
    end else begin
      pin_granted <= in_tready;
    end
  end

  logic beat_in;
  assign beat_in = pin_valid & pin_granted;

  // row framing
  logic [3:0]  frame_count;
  logic        discarding;
  logic        flushing;
  logic [1:0]  row_kind;
  logic [15:0] row_position;
  logic [1:0]  row_head;
  logic        row_pass_end;
  logic        row_bad;

  logic        at_row_start;
  logic        flush_now;
  logic        first_beat;
  logic [1:0]  this_kind;
  logic [15:0] this_position;
  logic [1:0]  this_head;
  logic        this_pass_end;
  logic        tlast_wrong;
  logic        this_bad;
  logic        framed;
  logic        push;

  assign at_row_start = (frame_count == 4'd0) & !discarding;

  // Flushing ends at a row boundary once enable is back, and the beat that
  // starts the new row in that cycle is already kept.
  assign flush_now = ctrl_abort | (flushing & !(ctrl_enable & at_row_start));

  assign first_beat = (frame_count == 4'd0);
  assign this_kind = first_beat ? pin_user[1:0] : row_kind;
  assign this_position = first_beat ? pin_user[19:4] : row_position;
  assign this_head = first_beat ? pin_user[3:2] : row_head;
  assign this_pass_end = first_beat ? pin_user[20] : row_pass_end;
  assign tlast_wrong = pin_last != (frame_count == 4'd15);
  assign this_bad = (!first_beat & row_bad) | tlast_wrong;

  assign framed = beat_in & !discarding;
  assign push = framed & !flush_now & (this_kind != KIND_RESERVED);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 4'd0;
      discarding <= 1'b0;
      row_bad <= 1'b0;
    end else if (beat_in) begin
      if (discarding) begin
        discarding <= !pin_last;
      end else begin
        frame_count <= frame_count + 4'd1;
        row_bad <= this_bad;
        discarding <= (frame_count == 4'd15) & !pin_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (framed & first_beat) begin
      row_kind <= pin_user[1:0];
      row_position <= pin_user[19:4];
      row_head <= pin_user[3:2];
      row_pass_end <= pin_user[20];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flushing <= 1'b0;
    end else begin
      flushing <= flush_now;
    end
  end

  // one frame error per bad or reserved row
  always_ff @(posedge clk) begin
    if (rst) begin
      err_frame <= 1'b0;
    end else begin
      err_frame <= framed & !flush_now & (frame_count == 4'd15) & (this_bad | (this_kind == KIND_RESERVED));
    end
  end

  // beat FIFO
  logic [63:0] fifo_data [DEPTH];
  logic [1:0]  fifo_kind [DEPTH];
  logic [15:0] fifo_position [DEPTH];
  logic [1:0]  fifo_head [DEPTH];
  logic        fifo_pass_end [DEPTH];
  logic [3:0]  fifo_index [DEPTH];
  logic        fifo_bad [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  occupancy;
  logic        pop;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    attn_clock_gate u_gate_entry (
      .clk(clk),
      .enable(push & (write_pointer == entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [63:0] entry_data;
    logic [1:0]  entry_kind;
    logic [15:0] entry_position;
    logic [1:0]  entry_head;
    logic        entry_pass_end;
    logic [3:0]  entry_index;
    logic        entry_bad;

    always_ff @(posedge entry_clk) begin
      entry_data <= pin_data;
      entry_kind <= this_kind;
      entry_position <= this_position;
      entry_head <= this_head;
      entry_pass_end <= this_pass_end;
      entry_index <= frame_count;
      entry_bad <= this_bad;
    end

    assign fifo_data[entry] = entry_data;
    assign fifo_kind[entry] = entry_kind;
    assign fifo_position[entry] = entry_position;
    assign fifo_head[entry] = entry_head;
    assign fifo_pass_end[entry] = entry_pass_end;
    assign fifo_index[entry] = entry_index;
    assign fifo_bad[entry] = entry_bad;
  end

  assign pop = beat_take & beat_valid & !ctrl_abort;

  always_ff @(posedge clk) begin
    if (rst | ctrl_abort) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      occupancy <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      occupancy <= occupancy + {2'd0, push} - {2'd0, pop};
    end
  end

  assign beat_valid = (occupancy != 3'd0);
  assign beat_data = fifo_data[read_pointer];
  assign beat_kind = fifo_kind[read_pointer];
  assign beat_position = fifo_position[read_pointer];
  assign beat_head = fifo_head[read_pointer];
  assign beat_pass_end = fifo_pass_end[read_pointer];
  assign beat_index = fifo_index[read_pointer];
  assign beat_bad = fifo_bad[read_pointer];

  // credits
  // The grant of the next cycle is safe when the FIFO can hold every beat that
  // may still arrive: those now in it, the one in the input flops, the one that
  // the pins may carry now, and the one granted next. Pops are left out so that
  // in_tready depends on flops only.
  logic [2:0] reserved;
  logic       credit_ok;

  assign reserved = occupancy + {2'd0, beat_in} + {2'd0, in_tready};
  assign credit_ok = (reserved < 3'(DEPTH));

  // port_rst leads rst by one cycle, so no beat moves at an edge where the
  // logic behind the pins is already in reset
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      in_tready <= 1'b0;
    end else begin
      in_tready <= flush_now | (ctrl_enable & credit_ok);
    end
  end

  assign status_flushing = flushing;
  assign ingress_at_boundary = at_row_start & (occupancy == 3'd0) & !beat_in;

endmodule
