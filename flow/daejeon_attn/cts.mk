# daejeon_attn: clock tree settings
# Clock wires go on M5. The register tree is built from strong buffers with the
# tile and SRAM clock pins off; the hook then gives the tiles a trunk of their
# own, taps each SRAM gate from the tree and delays the register tree's root
# until hold into the tiles is met.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_prepare.tcl

# Port delays follow the built tree, so the hook reads the constraints again
# and then repairs setup and hold.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/cts_finish.tcl
export HOLD_SLACK_MARGIN = 5

# Setup is repaired with a little slack in hand: extraction read the score
# capture gates 1 ps worse than the estimate behind the router.
export SETUP_SLACK_MARGIN = 5
