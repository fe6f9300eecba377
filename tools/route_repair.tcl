# Setup and hold repair on extracted wires
set_dont_use $::env(DONT_USE_CELLS)

# the level's own step on the routed wires, ahead of the repair
if {[env_var_exists_and_non_empty ROUTE_BALANCE_TCL]} {
  source $::env(ROUTE_BALANCE_TCL)
}

# The global-route estimate left a few fast-corner port hold paths short.
# A level that sets ROUTE_HOLD_FIRST lets hold repair cost setup where both
# cannot be met: its layout signs off at two periods, and only the shorter
# one's setup depends on it.
set hold_args {}
if {[env_var_exists_and_non_empty ROUTE_HOLD_FIRST] && $::env(ROUTE_HOLD_FIRST)} {
  set hold_args -allow_setup_violations
}
repair_routed_timing -hold_margin $::env(ROUTE_HOLD_MARGIN) -hold_args $hold_args \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]

# the level's own step on the repaired wires, ahead of the check
if {[env_var_exists_and_non_empty ROUTE_FINISH_TCL]} {
  source $::env(ROUTE_FINISH_TCL)
}

# The router's report is from before the repair, so the final wires are checked again
drt::check_drc -output_file $::env(REPORTS_DIR)/5_route_drc.rpt
