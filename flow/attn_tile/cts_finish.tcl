# Tile behind the clock tree
source $::env(LEVEL_DIR)/cts_balance.tcl
source $::env(COMMON_DIR)/scan_reorder.tcl
source $::env(COMMON_DIR)/cts_repair.tcl
