# Daejeon-ATTN top level, 1.5 GHz grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 76000                       # ceiling: twice the planned 38,000 of the top's own logic

[limits]
ir_drop_pct = 2.2                   # the top's share of the 3% static drop of each rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.667                   # 1.5 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0                     # APB at 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.021]

# Ingress stream from the projection engine: 65% of the cycle outside
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.434]
output_ns = [0.0, 0.434]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Egress stream to the vector unit: 40% of the cycle outside
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB on pclk: 2.5 ns outside
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis, every 256x128 counted as active, added to the Liberty figure
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram_256x64 = 2.0 }

# Sustained rate of the workload run: 95% of 128 FP8 MACs a cycle
[[goal]]
figure = "bench_macs_per_cycle"
min = 121.6

# Outline as frozen for 1.41 GHz: 477.144 x 298.35 um (1.6:1), the top at 62% utilization
[[goal]]
figure = "die_area_um2"
min = 140930.0
max = 142360.0
