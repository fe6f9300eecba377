# The simulator's command lines for the project's own checks
SIM_THREADS := 2
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --top $(1) -f $(2)
# Layout netlists run with the cells' specify blocks off, so without delay.
simulate_netlist = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --top $(1) -f $(2)
