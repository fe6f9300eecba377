# Timing repair behind the built tree
set ::clock_tree_built 1
# Port delays count from the registers' mean clock arrival, which only the
# propagated tree gives, so the constraints are read again first.
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# setup, then hold with the level's margin at both corners
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
report_design_area >> $report
