# Top floorplan, after the core is made
source $::env(COMMON_DIR)/scan_swap.tcl
