`timescale 1ns/1ps

// State that the tile's reset clears, by its RTL names
module attn_tile_reset_state (
  input  logic check,
  output int   errors
);

  `define TILE_RESET_KNOWN(name) \
    if ($isunknown(attn_tile_reset_tb.dut.u_ctrl.name)) begin \
      $error("reset: u_ctrl.%s is unknown after reset", `"name`"); \
      errors++; \
    end \
    checked++;

  int checked;

  initial begin
    errors = 0;
    checked = 0;
    @(posedge check);
    `TILE_RESET_KNOWN(wr_load_enable)
    `TILE_RESET_KNOWN(rd_score_enable)
    `TILE_RESET_KNOWN(value_write)
    `TILE_RESET_KNOWN(rd_update_enable)
    `TILE_RESET_KNOWN(rd_drain_enable)
    `TILE_RESET_KNOWN(score_stage1_valid)
    `TILE_RESET_KNOWN(score_stage2_valid)
    `TILE_RESET_KNOWN(score_stage3_valid)
    `TILE_RESET_KNOWN(score_valid)
    `TILE_RESET_KNOWN(update_stage1_valid)
    `TILE_RESET_KNOWN(update_stage2_valid)
    `TILE_RESET_KNOWN(wr_update_enable)
    `TILE_RESET_KNOWN(drain_rvalid)
    $display("reset: %0d state items checked, %0d unknown", checked, errors);
  end

endmodule
