include = "signoff/attn_tile.limits.toml"
design = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/results/1_synth.v"
def = "build/attn_tile/results/6_final.def"
gds = "build/attn_tile/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/attn_tile.shift.sdc"]
