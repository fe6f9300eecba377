# attn_tile: routing and finishing settings
export SKIP_REPORT_METRICS = 1

# Estimated global routes left a few fast-corner port hold paths short by
# 2 ps, so the tools repair timing once more on extracted wires after
# detailed routing, with this hold margin.
export ROUTE_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
