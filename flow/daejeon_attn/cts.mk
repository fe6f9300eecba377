# daejeon_attn: clock tree settings
# Clock wires go on M5. The tree counts the tiles' insertion delay from their
# timing views, so their clock pins are reached ahead of the spine registers
# by that much. SRAM clock pins stay off the tree while it is built. The tree
# builder's own options are set with the tools.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl

# Port delays follow the built tree, so the hook reads the constraints again
# and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl
export HOLD_SLACK_MARGIN = 10
