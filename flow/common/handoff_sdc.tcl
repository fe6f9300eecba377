# Constraints of one mode as the timer reads them on the final layout at SS,
# with the port delays resolved against the built tree, for the level above
source $::env(PROJECT_DIR)/scripts/sta_libraries.tcl
read_corner_libraries SS $::env(MACRO_LIBS)
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
