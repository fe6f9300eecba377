`timescale 1ns/1ps

// State that a reset of both domains clears, by its RTL names
module daejeon_attn_reset_state (
  input  logic check,
  output int   errors
);

  `define RESET_KNOWN(path) \
    if ($isunknown(path)) begin \
      $error("reset: %s is unknown after reset", `"path`"); \
      errors++; \
    end \
    checked++;

  `define RESET_VALUE(path, value) \
    if (path !== value) begin \
      $error("reset: %s is %h after reset, not %h", `"path`", path, value); \
      errors++; \
    end \
    checked++;

  `define RESET_TILE(index) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.wr_load_enable) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.rd_score_enable) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.value_write) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.rd_update_enable) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.rd_drain_enable) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.score_stage1_valid) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.score_stage2_valid) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.score_stage3_valid) \
    `RESET_VALUE(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.score_valid, 1'b0) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.update_stage1_valid) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.update_stage2_valid) \
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.wr_update_enable) \
    `RESET_VALUE(daejeon_attn_reset_tb.dut.g_tile[index].u_tile.u_ctrl.drain_rvalid, 1'b0)

  int checked;

  initial begin
    errors = 0;
    checked = 0;
    @(posedge check);

    // registers and the APB side
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_csr.ctrl_enable, 1'b0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.ctrl_abort)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.ctrl_chunk_start)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.window_base)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.window_base_written)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.chunk_base)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.chunk_len)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_csr.span, 16'd0)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_csr.sticky, 4'd0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.request)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.pending)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.acknowledge)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.armed)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.seed_req)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.seed_pending)

    // ingress
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.pin_granted)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.frame_count)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.discarding)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.row_bad)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.flushing)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.err_frame)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.write_pointer)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.read_pointer)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_ingress.occupancy)

    // both RoPE states invalidated
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_rope.state_valid[0], 1'b0)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_rope.state_valid[1], 1'b0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.row_state)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.release_pending)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.err_rope_sequence)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.sequence_count)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.data_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.hold_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.late_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.seed_state)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.seed_ack)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.stage_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.err_nan)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.out_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_rope.skid_valid)

    // K and V counts and bad marks
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.clear_waiting)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_fill)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.value_fill)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.mark_clear)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.bad_mark, 512'd0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.row_active)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.err_kv_position)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.last_written)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.key_stored, 10'd0)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.value_stored, 10'd0)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.stored_count, 10'd0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_access_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_data_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_word_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.value_access_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.value_data_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.value_word_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.pending)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.kv_v_valid)

    // Q sets emptied and blocks dropped
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.set_state[0])
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.set_state[1])
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.load_count[0])
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.load_count[1])
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.load_set)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.buffer_count)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.conv_ready)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.discard)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.popped_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.relative_valid)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_sequencer.running, 1'b0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.next_set)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_sequencer.block_busy, 2'd0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.value_select)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.key_read)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.q_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.iss_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.prob_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.retired)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.drain_set)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.draining)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.fetch_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.lookup_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.drain_request_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.status_idle)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.chunk_start_open)
    foreach (daejeon_attn_reset_tb.dut.u_sequencer.tag_valid[stage]) begin
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.tag_valid[stage])
    end
    foreach (daejeon_attn_reset_tb.dut.u_sequencer.value_line_valid[stage]) begin
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.value_line_valid[stage])
    end
    foreach (daejeon_attn_reset_tb.dut.u_sequencer.retire_valid[stage]) begin
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.retire_valid[stage])
    end
    foreach (daejeon_attn_reset_tb.dut.u_sequencer.free_valid[stage]) begin
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.free_valid[stage])
    end
    foreach (daejeon_attn_reset_tb.dut.u_sequencer.query_group_valid[group]) begin
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.query_group_valid[group])
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.issue_group_valid[group])
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_sequencer.prob_group_valid[group])
    end

    // score tree and softmax
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_score_tree.capture_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_score_tree.pair_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_score_tree.half_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_score_tree.sum_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_softmax.round_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_softmax.ceil_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_softmax.max_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_softmax.prob_valid)

    // egress emptied
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_egress.out_tvalid, 1'b0)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_egress.skid_count, 2'd0)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_egress.out_tlast, 1'b0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.skid_read)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.skid_write)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.stall)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.skid_select)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.abort_hold)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.abort_kill)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.gap)
    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_egress.row_count, 2'd0)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.row_head)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.row_tail)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.row_open)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.head_sequence)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.request_sequence)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.drain_valid)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.drain_done)
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.bus_open)
    foreach (daejeon_attn_reset_tb.dut.u_egress.chain_valid[column]) begin
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.chain_valid[column])
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.advance[column])
      `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.command_valid[column][0])
      if (column < $size(daejeon_attn_reset_tb.dut.u_egress.chain_valid) - 1) begin
        `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_egress.command_valid[column][1])
      end
    end

    // the tiles' control
    `RESET_KNOWN(daejeon_attn_reset_tb.dut.tile_rst_n)
    `RESET_TILE(0) `RESET_TILE(1) `RESET_TILE(2) `RESET_TILE(3)
    `RESET_TILE(4) `RESET_TILE(5) `RESET_TILE(6) `RESET_TILE(7)
    `RESET_TILE(8) `RESET_TILE(9) `RESET_TILE(10) `RESET_TILE(11)
    `RESET_TILE(12) `RESET_TILE(13) `RESET_TILE(14) `RESET_TILE(15)

    $display("reset: %0d state items checked, %0d unknown or wrong", checked, errors);
  end

endmodule
