# Setup repair once the cells are legal, and the placed timing report
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
