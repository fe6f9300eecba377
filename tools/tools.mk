# Which tool runs each step, named only here

# synthesis: gatesyn, by tools/synth.tcl
SYNTH_EXE := /usr/local/bin/gatesyn
SYNTH_SCRIPT := tools/synth.tcl
run_synthesis = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# floorplan to final layout: the stock flow's scripts, run by laypnr
PNR_EXE := /usr/local/bin/laypnr
# laypnr's tree builder spends skew on setup unless told not to (-no_timing);
# -max_skew bounds the rest and -max_slew aims register clock pins at 60 ps.
PNR_CTS_ARGS = -repair_clock_nets -max_skew $(or $(PNR_CTS_SKEW_$(1)),40) -may_skew 0 -useful_skew 0 -max_slew 60 -sink_clustering_size 16 -no_timing
# The top's 22,600 registers take strong buffers, which keep its tree near
# 420 ps at the slow corner, against 600 with the default buffers.
# Its skew bound is tighter, since its clock is deep and logic paths such as
# the RoPE products have little slack to give to skew.
PNR_CTS_SKEW_daejeon_attn := 25
PNR_CTS_ARGS_daejeon_attn := -buf_list {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L -apply_ndr full
# The tile's tree takes SLVT buffers from BUFx6f up: with laypnr's default
# choice (RVT, down to BUFx2) its registers clocked 235 ps after the pin at SS
# by sign-off, with these and the tile's hooks 156 ps. A -root_buf puts the
# root in the middle of the core, 50 um from the pin, so the tile's hook places
# and sizes the root instead.
PNR_CTS_ARGS_attn_tile := -buf_list {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# timing repair on extracted wires after detailed routing, then a DRC check of the final wires
PNR_ROUTE_REPAIR := $(CURDIR)/tools/route_repair.tcl

ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) POST_DETAIL_ROUTE_TCL=$(PNR_ROUTE_REPAIR)
# At the top, repair also closes the ends within reach where the worst cannot
# be met.
PNR_VARS_daejeon_attn := PNR_CLOSE_REACHABLE=1
orfs_level_vars = CTS_ARGS='$(PNR_CTS_ARGS) $(PNR_CTS_ARGS_$(1))' $(PNR_VARS_$(1))

# single scripts on a saved layout (DEF out, abstracts)
run_layout_script = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# The stage keys take in the programs of synthesis and layout by content.
TOOL_EXES = $(SYNTH_EXE) $(PNR_EXE)

# simulation and equivalence
SIM_EXE := /usr/local/bin/poppy
EQUIV_EXE := /usr/local/bin/eqcheck
