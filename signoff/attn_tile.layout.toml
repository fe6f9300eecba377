# attn_tile's layout as both grades sign it off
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

# The spare cells (spare_N_*) need no entry. Their inputs are tied low and
# their outputs open, so structure finds nothing in them to list, equiv pairs
# none of their flops with a register of the synthesized netlist, and a clock
# pin tied low needs no clock.
