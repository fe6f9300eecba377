# Daejeon-ATTN tile partition, 1.5 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                       # ceiling: twice the planned 19,000 of one tile

[limits]
ir_drop_pct = 0.8                   # the tile's share of the 3% static drop of each rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667                   # 1.5 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline as frozen for 1.41 GHz: 53.730 x 91.800 um, the tile at 68% utilization
[[goal]]
figure = "die_area_um2"
min = 4883.0
max = 4933.0
