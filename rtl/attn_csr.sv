// APB registers of the engine. The APB side runs on pclk and hands each access to
// the clk side by a four-phase req/ack handshake; the request is held in pclk
// flops that presetn leaves alone, so the clk side never sees it change while req
// is up. The clk side keeps the registers, decides acceptance, and passes seed
// table accesses to the RoPE. While the clk domain is in reset, the APB side ends
// every access with PSLVERR.
module attn_csr (
  input  logic               clk,
  input  logic               rst,
  input  logic               pclk,
  input  logic               prst,
  input  logic               scan_en,

  input  logic [11:0]        apb_paddr,
  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [31:0]        apb_pwdata,
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  output logic               ctrl_enable,
  output logic               ctrl_abort,
  output logic               ctrl_chunk_start,
  output logic [15:0]        window_base,
  output logic               window_base_written,
  output logic [15:0]        chunk_base,
  output logic [9:0]         chunk_len,
  output logic [15:0]        span,
  output logic [64*18-1:0]   step_values,
  output logic               seed_req,
  output logic               seed_write,
  output logic [8:0]         seed_word,
  output logic [17:0]        seed_wdata,

  input  logic               seed_ack,
  input  logic [17:0]        seed_rdata,
  input  logic               rope_open,
  input  logic               status_window_wait,
  input  logic               status_flushing,
  input  logic               status_idle,
  input  logic               chunk_start_open,
  input  logic               err_nan,
  input  logic               err_rope_sequence,
  input  logic               err_frame,
  input  logic               err_kv_position
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_WINDOW_BASE = 12'h008;
  localparam logic [11:0] ADDRESS_CHUNK_BASE = 12'h00C;
  localparam logic [11:0] ADDRESS_CHUNK_LEN = 12'h010;
  localparam logic [11:0] ADDRESS_SPAN = 12'h014;

  // ---------------------------------------------------------------------------
  // pclk side
  logic        request;
  logic        pending;
  logic [11:0] request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        ack_pclk;
  logic        clk_reset_pclk;
  logic        access_phase;
  logic        start;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        acknowledge;

  attn_sync u_sync_ack (
    .clk(pclk),
    .async_in(acknowledge),
    .sync_out(ack_pclk)
  );

  attn_sync u_sync_reset (
    .clk(pclk),
    .async_in(rst),
    .sync_out(clk_reset_pclk)
  );

  assign access_phase = apb_psel & apb_penable & !apb_pready;
  assign start = access_phase & !pending & !clk_reset_pclk & !ack_pclk;

  always_ff @(posedge pclk) begin
    if (start) begin
      request_address <= apb_paddr;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      request <= 1'b0;
      pending <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      if (pending) begin
        if (clk_reset_pclk) begin
          request <= 1'b0;
          pending <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata <= 32'd0;
        end else if (ack_pclk) begin
          request <= 1'b0;
          pending <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          apb_prdata <= response_rdata;
        end
      end else if (access_phase & clk_reset_pclk) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (start) begin
        request <= 1'b1;
        pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // clk side handshake
  logic request_clk;
  logic armed;
  logic seed_pending;
  logic execute;

  attn_sync u_sync_request (
    .clk(clk),
    .async_in(request),
    .sync_out(request_clk)
  );

  // A request left high across a reset of this side is ignored until req has
  // been seen low, because its data may belong to an access already answered.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!request_clk) begin
      armed <= 1'b1;
    end
  end

  assign execute = armed & request_clk & !acknowledge & !seed_pending;

  // ---------------------------------------------------------------------------
  // decode
  logic       aligned;
  logic       hit_ctrl;
  logic       hit_status;
  logic       hit_window_base;
  logic       hit_chunk_base;
  logic       hit_chunk_len;
  logic       hit_span;
  logic       hit_step;
  logic       hit_seed;
  logic [5:0] step_index;

  assign aligned = (request_address[1:0] == 2'd0);
  assign hit_ctrl = (request_address == ADDRESS_CTRL);
  assign hit_status = (request_address == ADDRESS_STATUS);
  assign hit_window_base = (request_address == ADDRESS_WINDOW_BASE);
  assign hit_chunk_base = (request_address == ADDRESS_CHUNK_BASE);
  assign hit_chunk_len = (request_address == ADDRESS_CHUNK_LEN);
  assign hit_span = (request_address == ADDRESS_SPAN);
  assign hit_step = aligned & (request_address[11:8] == 4'h1);
  assign hit_seed = aligned & request_address[11];
  assign step_index = request_address[7:2];

  // refusals, each ends with PSLVERR and changes nothing
  logic chunk_len_legal;
  logic refuse;

  assign chunk_len_legal = (request_wdata != 32'd0) & (request_wdata <= 32'd512);

  always_comb begin
    refuse = 1'b0;
    if (!(hit_ctrl | hit_status | hit_window_base | hit_chunk_base | hit_chunk_len | hit_span | hit_step | hit_seed)) begin
      refuse = 1'b1;
    end else if (hit_seed) begin
      refuse = !rope_open;
    end else if (request_write) begin
      if (hit_ctrl) begin
        refuse = request_wdata[2] & !chunk_start_open;
      end else if (hit_window_base | hit_step) begin
        refuse = !rope_open;
      end else if (hit_chunk_base | hit_span) begin
        refuse = !chunk_start_open;
      end else if (hit_chunk_len) begin
        refuse = !chunk_start_open | !chunk_len_legal;
      end
    end
  end

  logic do_write;

  assign do_write = execute & request_write & !refuse;

  // ---------------------------------------------------------------------------
  // registers
  logic [3:0] sticky;
  logic [3:0] sticky_set;

  assign sticky_set = {err_kv_position, err_frame, err_rope_sequence, err_nan};

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      ctrl_abort <= 1'b0;
      ctrl_chunk_start <= 1'b0;
      window_base <= 16'd0;
      window_base_written <= 1'b0;
      chunk_base <= 16'd0;
      chunk_len <= 10'd512;
      span <= 16'd0;
      sticky <= 4'd0;
    end else begin
      ctrl_abort <= do_write & hit_ctrl & request_wdata[1];
      ctrl_chunk_start <= do_write & hit_ctrl & request_wdata[2];
      window_base_written <= do_write & hit_window_base;
      if (do_write & hit_ctrl) begin
        ctrl_enable <= request_wdata[0] & !request_wdata[1];
      end
      if (do_write & hit_window_base) begin
        window_base <= {request_wdata[15:6], 6'd0};
      end
      if (do_write & hit_chunk_base) begin
        chunk_base <= request_wdata[15:0];
      end
      if (do_write & hit_chunk_len) begin
        chunk_len <= request_wdata[9:0];
      end
      if (do_write & hit_span) begin
        span <= request_wdata[15:0];
      end
      // a new error in the cycle of its clearing write stays set
      if (do_write & hit_status) begin
        sticky <= (sticky & ~request_wdata[11:8]) | sticky_set;
      end else begin
        sticky <= sticky | sticky_set;
      end
    end
  end

  for (genvar word = 0; word < 64; word++) begin : g_step
    logic word_clk;

    attn_clock_gate u_gate_step (
      .clk(clk),
      .enable(do_write & hit_step & (step_index == word)),
      .test_enable(scan_en),
      .gated_clk(word_clk)
    );

    logic [17:0] word_value;

    always_ff @(posedge word_clk) begin
      word_value <= request_wdata[17:0];
    end

    assign step_values[18*word +: 18] = word_value;
  end

  // ---------------------------------------------------------------------------
  // seed table access through the RoPE
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_req <= 1'b0;
      seed_pending <= 1'b0;
    end else if (execute & hit_seed & !refuse) begin
      seed_req <= 1'b1;
      seed_pending <= 1'b1;
    end else if (seed_pending & seed_ack) begin
      seed_req <= 1'b0;
      seed_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (execute & hit_seed) begin
      seed_write <= request_write;
      seed_word <= request_address[10:2];
      seed_wdata <= request_wdata[17:0];
    end
  end

  // ---------------------------------------------------------------------------
  // response, held while acknowledge is high
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (hit_ctrl) begin
      read_value = {31'd0, ctrl_enable};
    end else if (hit_status) begin
      read_value = {20'd0, sticky, 4'd0, status_flushing, status_window_wait, status_idle, !status_idle};
    end else if (hit_window_base) begin
      read_value = {16'd0, window_base};
    end else if (hit_chunk_base) begin
      read_value = {16'd0, chunk_base};
    end else if (hit_chunk_len) begin
      read_value = {22'd0, chunk_len};
    end else if (hit_span) begin
      read_value = {16'd0, span};
    end else if (hit_step) begin
      read_value = {{14{step_values[18*step_index+17]}}, step_values[18*step_index +: 18]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (acknowledge & !request_clk) begin
      acknowledge <= 1'b0;
    end else if ((execute & !(hit_seed & !refuse)) | (seed_pending & seed_ack)) begin
      acknowledge <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (execute & !(hit_seed & !refuse)) begin
      response_error <= refuse;
      response_rdata <= (request_write | refuse) ? 32'd0 : read_value;
    end else if (seed_pending & seed_ack) begin
      response_error <= 1'b0;
      response_rdata <= seed_write ? 32'd0 : {{14{seed_rdata[17]}}, seed_rdata};
    end
  end

endmodule
