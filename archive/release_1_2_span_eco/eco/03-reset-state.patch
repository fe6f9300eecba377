diff --git a/tb/daejeon_attn_reset_state.sv b/tb/daejeon_attn_reset_state.sv
index 10e370b..5a81472 100644
--- a/tb/daejeon_attn_reset_state.sv
+++ b/tb/daejeon_attn_reset_state.sv
@@ -50,6 +50,7 @@ module daejeon_attn_reset_state (
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.window_base_written)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.chunk_base)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.chunk_len)
+    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_csr.span, 16'd0)
     `RESET_VALUE(daejeon_attn_reset_tb.dut.u_csr.sticky, 4'd0)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.request)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_csr.pending)
@@ -90,15 +91,14 @@ module daejeon_attn_reset_state (
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.clear_waiting)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_fill)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.value_fill)
-    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_first_bad)
-    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.value_first_bad)
+    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.mark_clear)
+    `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.bad_mark, 512'd0)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.row_active)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.err_kv_position)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.last_written)
     `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.key_stored, 10'd0)
     `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.value_stored, 10'd0)
     `RESET_VALUE(daejeon_attn_reset_tb.dut.u_kv_store.stored_count, 10'd0)
-    `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.first_bad)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_access_valid)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_data_valid)
     `RESET_KNOWN(daejeon_attn_reset_tb.dut.u_kv_store.key_word_valid)
