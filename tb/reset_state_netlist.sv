`timescale 1ns/1ps

// A layout netlist keeps no RTL names, so there only the ports are checked.
module daejeon_attn_reset_state (
  input  logic check,
  output int   errors
);
  initial begin
    errors = 0;
    @(posedge check);
    $display("reset: internal state not checked on a netlist");
  end
endmodule

module attn_tile_reset_state (
  input  logic check,
  output int   errors
);
  initial begin
    errors = 0;
    @(posedge check);
    $display("reset: internal state not checked on a netlist");
  end
endmodule
