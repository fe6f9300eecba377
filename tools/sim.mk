# The simulator's command lines for the project's own checks. Runs are four-state
# and start from X. Layout netlists run on the kit's cell models with their
# specify blocks off, so every cell is without delay.
SIM_THREADS := 2
simulate = $(SIM_EXE) sim --threads $(SIM_THREADS) --top $(1) -f $(2)
simulate_netlist = $(SIM_EXE) sim -nospecify --threads $(SIM_THREADS) --top $(1) -f $(2)
