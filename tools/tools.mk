# Which tool runs each step. The Makefile and the layout scripts name only these variables.

# synthesis: gatesyn, by tools/synth.tcl
SYNTH_EXE := /usr/local/bin/gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# floorplan to final layout: the stock flow's scripts, run by laypnr
PNR_EXE := /usr/local/bin/laypnr
# laypnr's tree builder spends skew on setup unless told not to (-no_timing);
# -max_skew bounds the rest and -max_slew aims register clock pins at 60 ps.
PNR_CTS_ARGS := -repair_clock_nets -max_skew 40 -may_skew 0 -useful_skew 0 -max_slew 60 -sink_clustering_size 16 -no_timing

# timing repair on extracted wires after detailed routing, then a DRC check of the final wires
PNR_ROUTE_REPAIR := $(CURDIR)/tools/route_repair.tcl

ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) CTS_ARGS='$(PNR_CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(PNR_ROUTE_REPAIR)

# single scripts on a saved layout (DEF out, abstracts)
run_layout_script = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# simulation and equivalence
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck
