include = ["signoff/daejeon_attn.limits.toml", "signoff/daejeon_attn.layout.toml"]
design = "designs/daejeon_attn.json"
patience = 4

# The tile counts in the top's power with its own run at the same period.
[[macro]]
name = "attn_tile"
lef = "build/attn_tile/views/attn_tile.lef"
gds = "build/attn_tile/eco/results/6_final.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", fast = "build/attn_tile/views/attn_tile_ff.lib", typical = "build/attn_tile/views/attn_tile_tt.lib" }
report = "build/signoff/attn_tile/report.json"

# 1.41 GHz grade, on the layout closed at 1.5 GHz
[[mode]]
name = "func"
sdc = ["constraints/daejeon_attn.func.sdc", "constraints/daejeon_attn.lockup.sdc"]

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
