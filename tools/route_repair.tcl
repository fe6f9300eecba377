# Setup and hold repair on extracted wires
set_dont_use $::env(DONT_USE_CELLS)

# the level's own step on the routed wires, ahead of the repair
if {[env_var_exists_and_non_empty ROUTE_BALANCE_TCL]} {
  source $::env(ROUTE_BALANCE_TCL)
}

# The global-route estimate left a few fast-corner port hold paths short.
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# the level's own step on the repaired wires, ahead of the check
if {[env_var_exists_and_non_empty ROUTE_FINISH_TCL]} {
  source $::env(ROUTE_FINISH_TCL)
}

# The router's report is from before the repair, so the final wires are checked again
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
