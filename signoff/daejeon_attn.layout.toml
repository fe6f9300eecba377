# daejeon_attn's layout as both grades sign it off
# The layout after the timing ECO; the ECO reads sign-off's parasitics of the
# routed layout before it with -D layout=build/daejeon_attn/results.
[vars]
layout = "build/daejeon_attn/eco/results"

[files]
synth = "build/daejeon_attn/results/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The layout swaps the top's flops for scan flops and stitches eight chains
# from scan_in through the top's flops and the tiles' chains to scan_out. The
# RTL leaves scan_in unread and ties scan_out low. It also ties the tiles'
# scan inputs low, which the chains now drive; with scan_en low the tiles
# ignore them, as the tile's own equivalence shows, so they are held at 0.
[[inserted]]
hold = { scan_en = 0, "g_tile*.u_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

# The spare cells (spare_N_*) need no entry. Their inputs are tied low and
# their outputs open, so structure finds nothing in them to list, equiv pairs
# none of their flops with a register of the synthesized netlist, and a clock
# pin tied low needs no clock.

# The RTL check cannot pair the next state of some registers in these groups
# with the RTL once synthesis has restructured the logic around them. The
# equivalence run (make equivalence) proves the final netlist equal to the
# RTL.
[[retimed]]
registers = ["u_egress.command_last", "u_egress.command_set", "u_egress.command_valid", "u_egress.drain_set", "u_egress.drain_done", "u_egress.drain_done_set", "u_rope.s4_cos_carry", "u_rope.s4_cos_tie", "u_rope.s4_sin_carry", "u_rope.s4_sin_tie", "u_rope.s5_value", "u_sequencer.drain_request_user", "u_sequencer.g_block_record[0].bad", "u_sequencer.g_block_record[1].bad"]
reason = "synthesis restructures the logic around these registers, which the RTL check then cannot pair; make equivalence proves the final netlist equal to the RTL"

# The RTL check reads the next state of the SPAN change's visible-bad bits as
# different from the RTL's from start states that it picks freely, and leaves
# the error bit that they feed in drain_request_user without a partner.
[[retimed]]
registers = ["u_sequencer.visible_bad", "drain_request_user"]
reason = "the RTL check cannot pair the visible-bad bits and the error bit that they feed; make equivalence proves the final netlist equal to the RTL from reset, and the testbench passes on it"

# lockup latches where a chain passes from one clock tree to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's bit for half a cycle where the chain enters a tile or the pclk flops"

# clk and pclk crossings, and the resets
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request", "u_csr.acknowledge"]
reason = "the APB request and its acknowledge are levels of a four-phase handshake, each through two flops into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_csr.request_address", "u_csr.request_wdata", "u_csr.request_write"]
reason = "held in the pclk domain from before the request rises until the acknowledge returns, and taken in clk only by logic that the synchronized request enables"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_rdata", "u_csr.response_error"]
reason = "held in the clk domain from before the acknowledge rises until the request falls, and taken into prdata and pslverr only on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["reset_pipe[1]"]
reason = "the clk domain's reset state reaches the APB side through two flops, so that an access during a clk reset ends with PSLVERR"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2", "reset_pipe"]
modes = ["func"]
reason = "rst_n asserts asynchronously and releases through attn_reset_sync, followed by the two plain flops of reset_pipe"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.stage1", "u_preset_sync.stage2", "preset_pipe"]
modes = ["func"]
reason = "presetn asserts asynchronously and releases through attn_reset_sync, followed by the two plain flops of preset_pipe"

# SPAN writes racing rows on the ingress, each row checked against the SPAN in force
[[extra_bench]]
top = "daejeon_attn_span_race_tb"
files = ["tb/attn_stream_source.sv", "tb/attn_stream_sink.sv", "tb/attn_apb_master.sv", "tb/daejeon_attn_span_race_tb.sv"]
plusargs = ["+test=span_q", "+test=span_kv"]

# K and V rows whose CHUNK_BASE + slot passes 0xFFFF, from tests/cases/top_kv_wrap_*.hex;
# the main bench already has its twelve runs
[[extra_bench]]
top = "daejeon_attn_tb"
files = ["tb/attn_stream_source.sv", "tb/attn_stream_sink.sv", "tb/attn_apb_master.sv", "tb/daejeon_attn_tb.sv"]
plusargs = ["+test=kv_wrap"]

# Seed accesses swept across a row's reseed decision, with the row then held
# at the CHUNK_LEN limit or at a Q set, an access after presetn, and seed
# accesses racing a WINDOW_BASE write that releases a row held in WINDOW_WAIT
[[extra_bench]]
top = "daejeon_attn_seed_race_tb"
files = ["tb/attn_stream_source.sv", "tb/attn_stream_sink.sv", "tb/attn_apb_master.sv", "tb/daejeon_attn_seed_race_tb.sv"]
plusargs = ["+test=seed_hold", "+test=seed_preset", "+test=window_hold"]

# Behavioural models that write whole words; the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The tile's [[macro]] is in each grade's configuration, which names the
# tile's sign-off run of the same grade for its power.

# Bumps on the M9 straps at a 40 um pitch for each rail, written by
# scripts/bump_points.py from the final layout's grid.
[power]
sources.VDD = [["M9", 8.280, 27.480], ["M9", 8.280, 67.480], ["M9", 8.280, 107.480], ["M9", 8.280, 147.480], ["M9", 8.280, 187.480], ["M9", 8.280, 227.480], ["M9", 8.280, 267.480], ["M9", 48.280, 27.480], ["M9", 48.280, 67.480], ["M9", 48.280, 107.480], ["M9", 48.280, 147.480], ["M9", 48.280, 187.480], ["M9", 48.280, 227.480], ["M9", 48.280, 267.480], ["M9", 88.280, 27.480], ["M9", 88.280, 67.480], ["M9", 88.280, 107.480], ["M9", 88.280, 147.480], ["M9", 88.280, 187.480], ["M9", 88.280, 227.480], ["M9", 88.280, 267.480], ["M9", 128.280, 27.480], ["M9", 128.280, 67.480], ["M9", 128.280, 107.480], ["M9", 128.280, 147.480], ["M9", 128.280, 187.480], ["M9", 128.280, 227.480], ["M9", 128.280, 267.480], ["M9", 168.280, 27.480], ["M9", 168.280, 67.480], ["M9", 168.280, 107.480], ["M9", 168.280, 147.480], ["M9", 168.280, 187.480], ["M9", 168.280, 227.480], ["M9", 168.280, 267.480], ["M9", 208.280, 27.480], ["M9", 208.280, 67.480], ["M9", 208.280, 107.480], ["M9", 208.280, 147.480], ["M9", 208.280, 187.480], ["M9", 208.280, 227.480], ["M9", 208.280, 267.480], ["M9", 248.280, 27.480], ["M9", 248.280, 67.480], ["M9", 248.280, 107.480], ["M9", 248.280, 147.480], ["M9", 248.280, 187.480], ["M9", 248.280, 227.480], ["M9", 248.280, 267.480], ["M9", 288.280, 27.480], ["M9", 288.280, 67.480], ["M9", 288.280, 107.480], ["M9", 288.280, 147.480], ["M9", 288.280, 187.480], ["M9", 288.280, 227.480], ["M9", 288.280, 267.480], ["M9", 328.280, 27.480], ["M9", 328.280, 67.480], ["M9", 328.280, 107.480], ["M9", 328.280, 147.480], ["M9", 328.280, 187.480], ["M9", 328.280, 227.480], ["M9", 328.280, 267.480], ["M9", 368.280, 27.480], ["M9", 368.280, 67.480], ["M9", 368.280, 107.480], ["M9", 368.280, 147.480], ["M9", 368.280, 187.480], ["M9", 368.280, 227.480], ["M9", 368.280, 267.480], ["M9", 408.280, 27.480], ["M9", 408.280, 67.480], ["M9", 408.280, 107.480], ["M9", 408.280, 147.480], ["M9", 408.280, 187.480], ["M9", 408.280, 227.480], ["M9", 408.280, 267.480], ["M9", 448.280, 27.480], ["M9", 448.280, 67.480], ["M9", 448.280, 107.480], ["M9", 448.280, 147.480], ["M9", 448.280, 187.480], ["M9", 448.280, 227.480], ["M9", 448.280, 267.480]]
sources.VSS = [["M9", 5.080, 44.280], ["M9", 5.080, 84.280], ["M9", 5.080, 124.280], ["M9", 5.080, 164.280], ["M9", 5.080, 204.280], ["M9", 5.080, 244.280], ["M9", 5.080, 284.280], ["M9", 45.080, 44.280], ["M9", 45.080, 84.280], ["M9", 45.080, 124.280], ["M9", 45.080, 164.280], ["M9", 45.080, 204.280], ["M9", 45.080, 244.280], ["M9", 45.080, 284.280], ["M9", 85.080, 44.280], ["M9", 85.080, 84.280], ["M9", 85.080, 124.280], ["M9", 85.080, 164.280], ["M9", 85.080, 204.280], ["M9", 85.080, 244.280], ["M9", 85.080, 284.280], ["M9", 125.080, 44.280], ["M9", 125.080, 84.280], ["M9", 125.080, 124.280], ["M9", 125.080, 164.280], ["M9", 125.080, 204.280], ["M9", 125.080, 244.280], ["M9", 125.080, 284.280], ["M9", 165.080, 44.280], ["M9", 165.080, 84.280], ["M9", 165.080, 124.280], ["M9", 165.080, 164.280], ["M9", 165.080, 204.280], ["M9", 165.080, 244.280], ["M9", 165.080, 284.280], ["M9", 205.080, 44.280], ["M9", 205.080, 84.280], ["M9", 205.080, 124.280], ["M9", 205.080, 164.280], ["M9", 205.080, 204.280], ["M9", 205.080, 244.280], ["M9", 205.080, 284.280], ["M9", 245.080, 44.280], ["M9", 245.080, 84.280], ["M9", 245.080, 124.280], ["M9", 245.080, 164.280], ["M9", 245.080, 204.280], ["M9", 245.080, 244.280], ["M9", 245.080, 284.280], ["M9", 285.080, 44.280], ["M9", 285.080, 84.280], ["M9", 285.080, 124.280], ["M9", 285.080, 164.280], ["M9", 285.080, 204.280], ["M9", 285.080, 244.280], ["M9", 285.080, 284.280], ["M9", 325.080, 44.280], ["M9", 325.080, 84.280], ["M9", 325.080, 124.280], ["M9", 325.080, 164.280], ["M9", 325.080, 204.280], ["M9", 325.080, 244.280], ["M9", 325.080, 284.280], ["M9", 365.080, 44.280], ["M9", 365.080, 84.280], ["M9", 365.080, 124.280], ["M9", 365.080, 164.280], ["M9", 365.080, 204.280], ["M9", 365.080, 244.280], ["M9", 365.080, 284.280], ["M9", 405.080, 44.280], ["M9", 405.080, 84.280], ["M9", 405.080, 124.280], ["M9", 405.080, 164.280], ["M9", 405.080, 204.280], ["M9", 405.080, 244.280], ["M9", 405.080, 284.280], ["M9", 445.080, 44.280], ["M9", 445.080, 84.280], ["M9", 445.080, 124.280], ["M9", 445.080, 164.280], ["M9", 445.080, 204.280], ["M9", 445.080, 244.280], ["M9", 445.080, 284.280]]
