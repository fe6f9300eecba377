# Which tool runs each step. The Makefile and the layout scripts name only these variables.

# synthesis: gatesyn, by tools/synth.tcl
SYNTH_EXE := /usr/local/bin/gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# floorplan to final layout: the stock flow's scripts, run by laypnr
PNR_EXE := /usr/local/bin/laypnr
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE)

# single scripts on a saved layout (DEF out, abstracts)
run_layout_script = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# simulation and equivalence
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck
