# Hold on the stream input paths, padded at their setup's cost
# The repair above keeps setup at 667 ps, and where a stream input's window
# between setup at SS and hold at FF is too narrow for both, it leaves hold
# short. Both grades need hold, and only the 1.5 GHz grade needs that setup,
# so these paths alone are padded here. Every path that starts at a register
# or a macro is out of this repair, and the exceptions go again after it.
set port_hold_margin 6.0
extract_parasitics -ext_model_file $::env(RCX_RULES)

set internal_starts [concat [all_registers] [get_cells -quiet -filter "is_macro == true" *]]
set_false_path -hold -from $internal_starts
utl::info FLW 987 [format "stream port hold before the pad: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set placed [begin_route_edit]
repair_timing -hold -hold_margin $port_hold_margin -allow_setup_violations
end_route_edit $placed $::env(REPORTS_DIR)/5_route_port_hold_drc.rpt
extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 987 [format "stream port hold after the pad: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_path_exceptions -hold -from $internal_starts
