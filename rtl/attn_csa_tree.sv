// Carry-save reduction of ROWS rows to LEAVE rows (2 or 3) of the same sum, modulo 2^WIDTH
module attn_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 34,
  parameter int LEAVE = 2
) (
  input  logic [ROWS*WIDTH-1:0]  rows,
  output logic [LEAVE*WIDTH-1:0] reduced
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;
  localparam int REDUCED_W = LEAVE * WIDTH;

  if (ROWS <= LEAVE) begin : g_done
    assign reduced = REDUCED_W'(rows);
  end else begin : g_level
    logic [NEXT*WIDTH-1:0] next_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[(3*group)*WIDTH +: WIDTH];
      assign b = rows[(3*group+1)*WIDTH +: WIDTH];
      assign c = rows[(3*group+2)*WIDTH +: WIDTH];
      assign next_rows[(2*group)*WIDTH +: WIDTH] = a ^ b ^ c;
      assign next_rows[(2*group+1)*WIDTH +: WIDTH] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    if (REST != 0) begin : g_rest
      assign next_rows[NEXT*WIDTH-1 : 2*GROUPS*WIDTH] = rows[ROWS*WIDTH-1 : 3*GROUPS*WIDTH];
    end

    attn_csa_tree #(
      .ROWS(NEXT),
      .WIDTH(WIDTH),
      .LEAVE(LEAVE)
    ) u_next (
      .rows(next_rows),
      .reduced(reduced)
    );
  end

endmodule
