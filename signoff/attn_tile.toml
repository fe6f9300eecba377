include = ["signoff/attn_tile.limits.toml", "signoff/attn_tile.layout.toml"]
design = "designs/attn_tile.json"

# 1.41 GHz grade, on the layout closed at 1.5 GHz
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
