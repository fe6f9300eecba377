# Top clock tree: leaf trim, tile trunk, SRAM taps and root delay, scan chains
# by clock leaf, then timing repair
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(LEVEL_DIR)/cts_trunk.tcl
source $::env(LEVEL_DIR)/scan_reorder.tcl

source $::env(COMMON_DIR)/cts_repair.tcl
