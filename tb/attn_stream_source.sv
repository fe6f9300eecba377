// AXI4-Stream source for the ingress, fed from a queue of beats, also driving rst_n
module attn_stream_source (
  input  logic        clk,
  output logic        rst_n,
  output logic [63:0] tdata,
  output logic [20:0] tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  typedef struct packed {
    logic [63:0] data;
    logic [20:0] user;
    logic        last;
  } beat_t;

  beat_t pending[$];

  // valid pattern: 0 every cycle, 1 random with valid_weight/256
  int unsigned valid_mode = 0;
  int unsigned valid_weight = 256;
  logic [31:0] random_state = 32'h1234_5678;

  // a pause holds tvalid low once the beats queued now and pause_after more have gone
  bit pause_armed = 0;
  int unsigned pause_after = 0;

  longint unsigned accepted = 0;
  longint unsigned cycle = 0;
  longint unsigned last_accept_cycle = 0;
  int unsigned stalled_cycles = 0;

  // row framing as sent
  int unsigned beat_in_row = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic push(input logic [63:0] data, input logic [20:0] user, input logic last);
    beat_t beat;
    beat.data = data;
    beat.user = user;
    beat.last = last;
    pending.push_back(beat);
  endtask

  task automatic set_pattern(input int unsigned mode, input int unsigned weight, input logic [31:0] seed);
    valid_mode = mode;
    valid_weight = weight;
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
  endtask

  task automatic pause(input int unsigned beats);
    pause_armed = 1;
    pause_after = pending.size() + beats;
  endtask

  task automatic resume();
    pause_armed = 0;
  endtask

  // drop whatever has not been taken yet, the beat on offer included
  bit drop = 0;

  task automatic flush();
    pending.delete();
    drop = 1;
    beat_in_row = 0;
  endtask

  function automatic bit empty();
    return (pending.size() == 0) && !tvalid;
  endfunction

  function automatic int unsigned queued();
    return pending.size();
  endfunction

  bit release_pending = 0;

  task automatic reset_assert();
    rst_n = 1'b0;
  endtask

  // rst_n rises at the next clk edge; a queued beat is offered in that same cycle
  task automatic reset_release();
    release_pending = 1;
    @(posedge clk);
    #0;
  endtask

  initial begin
    rst_n = 1'b0;
    tdata = '0;
    tuser = '0;
    tlast = 1'b0;
    tvalid = 1'b0;
  end

  always @(posedge clk) begin
    bit offer;
    bit handshake;
    cycle = cycle + 1;
    handshake = (tvalid === 1'b1) && (tready === 1'b1);

    // retire the beat taken at this edge
    if (handshake && pending.size() > 0) begin
      void'(pending.pop_front());
      accepted = accepted + 1;
      last_accept_cycle = cycle;
      stalled_cycles = 0;
      if (beat_in_row == 15) begin
        beat_in_row = 0;
      end else begin
        beat_in_row = beat_in_row + 1;
      end
      if (pause_armed && pause_after > 0) begin
        pause_after = pause_after - 1;
      end
    end else if (tvalid === 1'b1) begin
      stalled_cycles = stalled_cycles + 1;
    end

    // a beat on offer stays until it is taken
    if (release_pending) begin
      release_pending = 0;
      rst_n <= 1'b1;
      drop = 0;
      offer = (pending.size() > 0);
    end else if (drop || rst_n !== 1'b1) begin
      offer = 0;
      drop = 0;
    end else if ((tvalid === 1'b1) && !handshake) begin
      offer = 1;
    end else if (pending.size() == 0) begin
      offer = 0;
    end else if (pause_armed && pause_after == 0) begin
      offer = 0;
    end else if (valid_mode == 1) begin
      random_state = next_random(random_state);
      offer = (random_state[7:0] < valid_weight);
    end else begin
      offer = 1;
    end

    if (offer) begin
      tdata <= pending[0].data;
      tuser <= pending[0].user;
      tlast <= pending[0].last;
      tvalid <= 1'b1;
    end else begin
      tvalid <= 1'b0;
    end
  end

endmodule
