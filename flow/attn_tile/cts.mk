# attn_tile: clock tree settings
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl

# Port delays follow the built tree, so the hook reads the constraints again
# and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl

# Flat timing reads hold inside a tile a few ps worse than the tile alone,
# so this margin stays in every hold repair of the tile.
export HOLD_SLACK_MARGIN = 10
