// AXI4-Stream sink for the egress: ready patterns, protocol checks and row assembly
module attn_stream_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] tdata,
  input  logic [82:0]  tuser,
  input  logic         tlast,
  input  logic         tvalid,
  output logic         tready
);

  // finished rows: header, CRC-32 of each beat, cycle of the first beat
  logic [82:0] row_user[$];
  logic [255:0] row_signature[$];
  longint unsigned row_cycle[$];

  // full beats of the row being assembled, kept for messages
  logic [255:0] beat_data [8];

  // ready pattern: 0 always, 1 random with ready_weight/256, 2 toggling, 3 random bursts, 4 held low,
  // 5 high until a row has hold_beat beats, then low
  int unsigned hold_beat = 0;
  int unsigned ready_mode = 0;
  int unsigned ready_weight = 256;
  logic [31:0] random_state = 32'h9e37_79b9;
  int unsigned burst_left = 0;
  bit burst_level = 1;

  longint unsigned cycle = 0;
  longint unsigned beats = 0;
  longint unsigned rows_done = 0;
  int unsigned errors = 0;

  // row being assembled
  int unsigned beat_index = 0;
  logic [82:0] current_user;
  logic [255:0] current_signature;
  longint unsigned current_cycle;

  // beat on offer at the last edge, for the hold rule
  bit held = 0;
  logic [255:0] held_data;
  logic [82:0] held_user;
  logic held_last;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // CRC-32 (reflected, polynomial 0xEDB88320) of the 32 bytes, byte 0 = bits 7:0
  function automatic logic [31:0] crc32(input logic [255:0] data);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    for (int i = 0; i < 32; i++) begin
      crc = crc ^ {24'h0, data[8*i +: 8]};
      for (int j = 0; j < 8; j++) begin
        if (crc[0]) begin
          crc = (crc >> 1) ^ 32'hedb8_8320;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return ~crc;
  endfunction

  task automatic set_pattern(input int unsigned mode, input int unsigned weight, input logic [31:0] seed);
    ready_mode = mode;
    ready_weight = weight;
    random_state = (seed == 0) ? 32'h9e37_79b9 : seed;
    burst_left = 0;
  endtask

  // a reset of the clk domain abandons a row in progress
  task automatic abandon_row();
    beat_index = 0;
    held = 0;
  endtask

  function automatic int unsigned row_beats();
    return beat_index;
  endfunction

  initial begin
    tready = 1'b1;
  end

  always @(posedge clk) begin
    bit handshake;
    bit next_ready;
    cycle = cycle + 1;
    // nothing is taken while rst_n is low, which also covers the edges of
    // reset entry and a netlist's random start
    handshake = (rst_n === 1'b1) && (tvalid === 1'b1) && (tready === 1'b1);

    // no unknown on the handshake outside reset
    if (rst_n === 1'b1 && tvalid === 1'bx) begin
      $error("egress: out_tvalid unknown at cycle %0d", cycle);
      errors = errors + 1;
    end

    // a beat on offer must stay, unchanged, until it is taken
    if (held && rst_n === 1'b1) begin
      if (tvalid !== 1'b1) begin
        $error("egress: out_tvalid fell before the beat was taken at cycle %0d", cycle);
        errors = errors + 1;
      end else if (tdata !== held_data || tuser !== held_user || tlast !== held_last) begin
        $error("egress: beat changed while out_tready was low at cycle %0d", cycle);
        errors = errors + 1;
      end
    end
    held = (tvalid === 1'b1) && (tready !== 1'b1) && (rst_n === 1'b1);
    held_data = tdata;
    held_user = tuser;
    held_last = tlast;

    // row assembly
    if (handshake) begin
      beats = beats + 1;
      if ($isunknown(tdata) || $isunknown(tuser) || $isunknown(tlast)) begin
        $error("egress: unknown bits in beat %0d at cycle %0d", beat_index, cycle);
        errors = errors + 1;
      end
      if (beat_index == 0) begin
        current_user = tuser;
        current_cycle = cycle;
      end else if (tuser !== current_user) begin
        $error("egress: out_tuser changed inside a row at beat %0d, cycle %0d", beat_index, cycle);
        errors = errors + 1;
      end
      if (tlast !== (beat_index == 7)) begin
        $error("egress: out_tlast %0b on beat %0d at cycle %0d", tlast, beat_index, cycle);
        errors = errors + 1;
      end
      current_signature[32*beat_index +: 32] = crc32(tdata);
      beat_data[beat_index] = tdata;
      if (beat_index == 7) begin
        row_user.push_back(current_user);
        row_signature.push_back(current_signature);
        row_cycle.push_back(current_cycle);
        rows_done = rows_done + 1;
        beat_index = 0;
      end else begin
        beat_index = beat_index + 1;
      end
    end

    // next ready
    case (ready_mode)
      1: begin
        random_state = next_random(random_state);
        next_ready = (random_state[7:0] < ready_weight);
      end
      2: begin
        next_ready = !tready;
      end
      3: begin
        if (burst_left == 0) begin
          random_state = next_random(random_state);
          burst_level = !burst_level;
          burst_left = 1 + random_state[3:0];
        end
        burst_left = burst_left - 1;
        next_ready = burst_level;
      end
      4: begin
        next_ready = 0;
      end
      5: begin
        next_ready = (beat_index != hold_beat);
        if (!next_ready) begin
          ready_mode = 4;
        end
      end
      default: begin
        next_ready = 1;
      end
    endcase
    tready <= next_ready;
  end

endmodule
