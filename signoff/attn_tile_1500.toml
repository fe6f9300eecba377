include = ["signoff/attn_tile_1500.limits.toml", "signoff/attn_tile.layout.toml"]
design = "designs/attn_tile_1500.json"

# 1.5 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/attn_tile_1500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile_1500.shift.sdc"]

# Tile boundary: both sides register every port, so the spine side's flop, wire
# and the tile's input flop share the period (388 ps outside, 258 ps inside)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.388]
output_ns = [0.0, 0.388]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
