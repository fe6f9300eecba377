include = ["signoff/daejeon_attn.limits.toml", "signoff/daejeon_attn_span.frozen.toml"]
design = "designs/daejeon_attn_span.json"
patience = 4

# The released top after the functional ECO that adds SPAN and its timing ECO;
# the timing ECO reads sign-off's parasitics of the changed layout with
# -D layout=build/daejeon_attn_span/results.
[vars]
layout = "build/daejeon_attn_span/eco/results"

[files]
synth = "build/daejeon_attn_span/results/1_synth.v"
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

# The RTL check cannot pair the next state of some registers in these groups
# with the RTL once synthesis has restructured the logic around them. The
# equivalence run (make equivalence) proves the final netlist equal to the
# RTL.
[[retimed]]
registers = ["u_egress.command_last", "u_egress.command_set", "u_egress.command_valid", "u_egress.drain_set", "u_egress.drain_done", "u_egress.drain_done_set", "u_rope.s4_cos_carry", "u_rope.s4_cos_tie", "u_rope.s4_sin_carry", "u_rope.s4_sin_tie", "u_rope.s5_value", "u_sequencer.drain_request_user", "u_sequencer.g_block_record[0].bad", "u_sequencer.g_block_record[1].bad"]
reason = "synthesis restructures the logic around these registers, which the RTL check then cannot pair; make equivalence proves the final netlist equal to the RTL"

# The RTL check reads the next state of the new visible-bad bits as different
# from the RTL's from start states that it picks freely, and leaves bit 82 of
# drain_request_user, the error bit that they feed, without a partner.
[[retimed]]
registers = ["u_sequencer.visible_bad", "drain_request_user"]
reason = "the RTL check cannot pair the SPAN patch's visible-bad bits and the error bit that they feed; make equivalence proves the final netlist equal to the patched RTL from reset, and the testbench passes on it"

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

[[mode]]
name = "func"
sdc = ["constraints/daejeon_attn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/daejeon_attn.shift.sdc"]

# Clocks, resets and test pins: driver and load only
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan pins in functional mode: half a period outside, as the constraints set them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.354]
output_ns = [0.0, 0.354]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Behavioural models that write whole words; the kit's model ORs each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/eco/results/6_final.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", fast = "build/attn_tile/views/attn_tile_ff.lib", typical = "build/attn_tile/views/attn_tile_tt.lib" }


# Bumps on the M9 straps at a 40 um pitch for each rail, written by
# scripts/bump_points.py from the final layout's grid.
[power]
sources.VDD = [["M9", 8.280, 27.480], ["M9", 8.280, 67.480], ["M9", 8.280, 107.480], ["M9", 8.280, 147.480], ["M9", 8.280, 187.480], ["M9", 8.280, 227.480], ["M9", 8.280, 267.480], ["M9", 48.280, 27.480], ["M9", 48.280, 67.480], ["M9", 48.280, 107.480], ["M9", 48.280, 147.480], ["M9", 48.280, 187.480], ["M9", 48.280, 227.480], ["M9", 48.280, 267.480], ["M9", 88.280, 27.480], ["M9", 88.280, 67.480], ["M9", 88.280, 107.480], ["M9", 88.280, 147.480], ["M9", 88.280, 187.480], ["M9", 88.280, 227.480], ["M9", 88.280, 267.480], ["M9", 128.280, 27.480], ["M9", 128.280, 67.480], ["M9", 128.280, 107.480], ["M9", 128.280, 147.480], ["M9", 128.280, 187.480], ["M9", 128.280, 227.480], ["M9", 128.280, 267.480], ["M9", 168.280, 27.480], ["M9", 168.280, 67.480], ["M9", 168.280, 107.480], ["M9", 168.280, 147.480], ["M9", 168.280, 187.480], ["M9", 168.280, 227.480], ["M9", 168.280, 267.480], ["M9", 208.280, 27.480], ["M9", 208.280, 67.480], ["M9", 208.280, 107.480], ["M9", 208.280, 147.480], ["M9", 208.280, 187.480], ["M9", 208.280, 227.480], ["M9", 208.280, 267.480], ["M9", 248.280, 27.480], ["M9", 248.280, 67.480], ["M9", 248.280, 107.480], ["M9", 248.280, 147.480], ["M9", 248.280, 187.480], ["M9", 248.280, 227.480], ["M9", 248.280, 267.480], ["M9", 288.280, 27.480], ["M9", 288.280, 67.480], ["M9", 288.280, 107.480], ["M9", 288.280, 147.480], ["M9", 288.280, 187.480], ["M9", 288.280, 227.480], ["M9", 288.280, 267.480], ["M9", 328.280, 27.480], ["M9", 328.280, 67.480], ["M9", 328.280, 107.480], ["M9", 328.280, 147.480], ["M9", 328.280, 187.480], ["M9", 328.280, 227.480], ["M9", 328.280, 267.480], ["M9", 368.280, 27.480], ["M9", 368.280, 67.480], ["M9", 368.280, 107.480], ["M9", 368.280, 147.480], ["M9", 368.280, 187.480], ["M9", 368.280, 227.480], ["M9", 368.280, 267.480], ["M9", 408.280, 27.480], ["M9", 408.280, 67.480], ["M9", 408.280, 107.480], ["M9", 408.280, 147.480], ["M9", 408.280, 187.480], ["M9", 408.280, 227.480], ["M9", 408.280, 267.480], ["M9", 448.280, 27.480], ["M9", 448.280, 67.480], ["M9", 448.280, 107.480], ["M9", 448.280, 147.480], ["M9", 448.280, 187.480], ["M9", 448.280, 227.480], ["M9", 448.280, 267.480]]
sources.VSS = [["M9", 5.080, 44.280], ["M9", 5.080, 84.280], ["M9", 5.080, 124.280], ["M9", 5.080, 164.280], ["M9", 5.080, 204.280], ["M9", 5.080, 244.280], ["M9", 5.080, 284.280], ["M9", 45.080, 44.280], ["M9", 45.080, 84.280], ["M9", 45.080, 124.280], ["M9", 45.080, 164.280], ["M9", 45.080, 204.280], ["M9", 45.080, 244.280], ["M9", 45.080, 284.280], ["M9", 85.080, 44.280], ["M9", 85.080, 84.280], ["M9", 85.080, 124.280], ["M9", 85.080, 164.280], ["M9", 85.080, 204.280], ["M9", 85.080, 244.280], ["M9", 85.080, 284.280], ["M9", 125.080, 44.280], ["M9", 125.080, 84.280], ["M9", 125.080, 124.280], ["M9", 125.080, 164.280], ["M9", 125.080, 204.280], ["M9", 125.080, 244.280], ["M9", 125.080, 284.280], ["M9", 165.080, 44.280], ["M9", 165.080, 84.280], ["M9", 165.080, 124.280], ["M9", 165.080, 164.280], ["M9", 165.080, 204.280], ["M9", 165.080, 244.280], ["M9", 165.080, 284.280], ["M9", 205.080, 44.280], ["M9", 205.080, 84.280], ["M9", 205.080, 124.280], ["M9", 205.080, 164.280], ["M9", 205.080, 204.280], ["M9", 205.080, 244.280], ["M9", 205.080, 284.280], ["M9", 245.080, 44.280], ["M9", 245.080, 84.280], ["M9", 245.080, 124.280], ["M9", 245.080, 164.280], ["M9", 245.080, 204.280], ["M9", 245.080, 244.280], ["M9", 245.080, 284.280], ["M9", 285.080, 44.280], ["M9", 285.080, 84.280], ["M9", 285.080, 124.280], ["M9", 285.080, 164.280], ["M9", 285.080, 204.280], ["M9", 285.080, 244.280], ["M9", 285.080, 284.280], ["M9", 325.080, 44.280], ["M9", 325.080, 84.280], ["M9", 325.080, 124.280], ["M9", 325.080, 164.280], ["M9", 325.080, 204.280], ["M9", 325.080, 244.280], ["M9", 325.080, 284.280], ["M9", 365.080, 44.280], ["M9", 365.080, 84.280], ["M9", 365.080, 124.280], ["M9", 365.080, 164.280], ["M9", 365.080, 204.280], ["M9", 365.080, 244.280], ["M9", 365.080, 284.280], ["M9", 405.080, 44.280], ["M9", 405.080, 84.280], ["M9", 405.080, 124.280], ["M9", 405.080, 164.280], ["M9", 405.080, 204.280], ["M9", 405.080, 244.280], ["M9", 405.080, 284.280], ["M9", 445.080, 44.280], ["M9", 445.080, 84.280], ["M9", 445.080, 124.280], ["M9", 445.080, 164.280], ["M9", 445.080, 204.280], ["M9", 445.080, 244.280], ["M9", 445.080, 284.280]]

# The ECO's size against the estimate in the specification's ECO section
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 5100

[[goal]]
figure = "nets_rerouted"
max = 9000
