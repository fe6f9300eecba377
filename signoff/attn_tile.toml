include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

# The layout after the timing ECO; the ECO reads sign-off's parasitics of the
# routed layout before it with -D layout=build/attn_tile/results.
[vars]
layout = "build/attn_tile/eco/results"

[files]
synth = "build/attn_tile/results/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The layout swaps every flop for a scan flop and stitches four chains from
# scan_in to scan_out, which the RTL leaves unread and tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.shift.sdc"]

# Tile boundary: both sides register every port, so the spine side's flop, wire
# and the tile's input flop share the period (425 ps outside, 263 ps inside)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
