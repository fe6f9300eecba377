# attn_tile: clock tree settings
# Clock wires go on M5. The tree builder's own options (skew bound, slew aim
# at the registers, no skew spent on setup, SLVT buffers from BUFx6f up) are
# set with the tools. Ahead of the tree the clock gates become SLVT.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl

# The tree step itself does no repair. Behind the tree the hook moves the root
# to the clk pin and delays the leaves that no clock gate precedes where they
# run ahead of the mean arrival, which the port registers' skew bound limits.
# It then stitches the scan chains again by clock leaf, which took the hold
# buffers of this step from 3,500 to 770, reads the constraints again, since
# port delays follow the built tree, and repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl

# Flat timing reads hold inside a tile a few ps worse than the tile alone,
# so this margin stays in every hold repair of the tile.
export HOLD_SLACK_MARGIN = 10
