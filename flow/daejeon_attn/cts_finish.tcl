# Top behind the clock tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LEVEL_DIR)/cts_trunk.tcl
source $::env(LEVEL_DIR)/scan_reorder.tcl

source $::env(COMMON_DIR)/cts_repair.tcl
