# Tile behind the clock tree: scan chains by clock leaf, then timing repair
source $::env(COMMON_DIR)/scan_reorder.tcl
source $::env(COMMON_DIR)/cts_repair.tcl
