# daejeon_attn: routing and finishing settings
export SKIP_REPORT_METRICS = 1

# The repair after global routing buffers every net over the tiles for sharper
# edges, which no limit asks for: 36,000 buffers that then overflowed the
# spine. Timing is repaired after detailed routing instead.
export SKIP_INCREMENTAL_REPAIR = 1

# Timing is repaired once more on extracted wires after detailed routing. The
# hold margin is above the level's, since sign-off's extraction reads hold a
# few ps below the flow's, and release 1.1 asks for 5 ps at FF after the ECO.
export ROUTE_HOLD_MARGIN = 8

# The routed tree is evened out on extracted wires ahead of the repair, which
# then pads the hold paths that it shortened.
export ROUTE_BALANCE_TCL = $(LEVEL_DIR)/route_clock_balance.tcl

# Tree nets routed round the crowded band then get repeaters, with only their
# own nets routed again.
export ROUTE_FINISH_TCL = $(LEVEL_DIR)/route_clock_repeaters.tcl

export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/final_report.tcl
