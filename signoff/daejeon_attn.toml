include = "signoff/daejeon_attn.limits.toml"
design = "designs/daejeon_attn.json"
patience = 4

[files]
synth = "build/daejeon_attn/results/1_synth.v"
def = "build/daejeon_attn/results/6_final.def"
gds = "build/daejeon_attn/results/6_final.gds"

# The layout swaps the top's flops for scan flops and stitches eight chains
# from scan_in through the top's flops and the tiles' chains to scan_out. The
# RTL leaves scan_in unread and ties scan_out low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in layout, after synthesis"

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
gds = "build/attn_tile/results/6_final.gds"
lib = { slow = "build/attn_tile/views/attn_tile_ss.lib", fast = "build/attn_tile/views/attn_tile_ff.lib", typical = "build/attn_tile/views/attn_tile_tt.lib" }

