// APB master on pclk, also driving presetn
module attn_apb_master (
  input  logic        pclk,
  output logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TIMEOUT = 400;

  // request from the test
  bit          request = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;

  // result of the last transfer
  bit          done = 0;
  bit          abandoned = 0;
  logic [31:0] result_data;
  bit          result_error;
  int unsigned result_cycles;

  // 0 idle, 1 setup, 2 access
  int unsigned phase = 0;
  int unsigned transfer_cycle = 0;
  longint unsigned cycle = 0;
  int unsigned errors = 0;
  bit release_pending = 0;

  initial begin
    presetn = 1'b0;
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  task automatic reset_assert();
    presetn = 1'b0;
  endtask

  // presetn rises at the next pclk edge; a queued request starts in that same cycle
  task automatic reset_release();
    release_pending = 1;
    @(posedge pclk);
    #0;
  endtask

  task automatic start(input bit write, input logic [11:0] address, input logic [31:0] data);
    request_write = write;
    request_address = address;
    request_data = data;
    done = 0;
    abandoned = 0;
    request = 1;
  endtask

  task automatic finish(output logic [31:0] data, output bit error);
    while (!done && !abandoned) begin
      @(posedge pclk);
    end
    data = result_data;
    error = result_error;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    start(1, address, data);
    finish(unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    start(0, address, 32'h0);
    finish(data, error);
  endtask

  always @(posedge pclk) begin
    cycle = cycle + 1;

    if (release_pending) begin
      release_pending = 0;
      presetn <= 1'b1;
      if (request) begin
        request = 0;
        phase = 1;
        transfer_cycle = 0;
        paddr <= request_address;
        pwrite <= request_write;
        pwdata <= request_data;
        psel <= 1'b1;
        penable <= 1'b0;
      end
    end else if (presetn !== 1'b1) begin
      // a bus reset abandons the transfer in flight
      if (phase != 0) begin
        abandoned = 1;
      end
      phase = 0;
      psel <= 1'b0;
      penable <= 1'b0;
    end else begin
      case (phase)
        0: begin
          if (request) begin
            request = 0;
            phase = 1;
            transfer_cycle = 0;
            paddr <= request_address;
            pwrite <= request_write;
            pwdata <= request_data;
            psel <= 1'b1;
            penable <= 1'b0;
          end
        end
        1: begin
          transfer_cycle = transfer_cycle + 1;
          penable <= 1'b1;
          phase = 2;
        end
        default: begin
          transfer_cycle = transfer_cycle + 1;
          if (pready === 1'b1) begin
            if (!request_write && $isunknown(prdata) && pslverr !== 1'b1) begin
              $error("apb: unknown read data from 0x%03h", request_address);
              errors = errors + 1;
            end
            if ($isunknown(pslverr)) begin
              $error("apb: unknown pslverr from 0x%03h", request_address);
              errors = errors + 1;
            end
            result_data = prdata;
            result_error = (pslverr === 1'b1);
            result_cycles = transfer_cycle;
            done = 1;
            phase = 0;
            psel <= 1'b0;
            penable <= 1'b0;
          end else if (pready !== 1'b0) begin
            $error("apb: pready unknown during an access to 0x%03h", request_address);
            errors = errors + 1;
          end else if (transfer_cycle > TIMEOUT) begin
            $error("apb: no pready within %0d cycles from 0x%03h", TIMEOUT, request_address);
            errors = errors + 1;
            abandoned = 1;
            phase = 0;
            psel <= 1'b0;
            penable <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
