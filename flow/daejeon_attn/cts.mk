# daejeon_attn: clock tree settings
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl

# Port delays follow the built tree, so the hook reads the constraints again
# and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl
export HOLD_SLACK_MARGIN = 5

# Setup is repaired with a little slack in hand: extraction read the score
# capture gates 1 ps worse than the estimate behind the router.
export SETUP_SLACK_MARGIN = 5
