# Hand-off constraints of one mode, port delays resolved on the built tree
source $::env(PROJECT_DIR)/scripts/sta_libraries.tcl
# Both corners are loaded, since the level above times both with this file.
# With SS alone the stream inputs' FF hold read 1.4 ps under sign-off's (r15).
define_corners ss ff
foreach corner {ss ff} {
  read_corner_libraries [string toupper $corner] [string map [list _ss.lib _$corner.lib] $::env(MACRO_LIBS)] $corner
}
read_db $::env(DATABASE)
proc read_parasitics {} {
  read_spef -corner ss $::env(SPEF_SS)
  read_spef -corner ff $::env(SPEF_FF)
}
read_parasitics
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_parasitics
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)

# With two corners loaded the driving cells name the slow corner's library,
# which a session of the fast corner alone does not hold; the cell's name
# alone finds it in either.
set file [open $::env(SDC_OUT)]
set text [read $file]
close $file
set count [regsub -all {(set_driving_cell) -library \S+ } $text {\1 } text]
set file [open $::env(SDC_OUT) w]
puts -nonewline $file $text
close $file
puts "driving cells freed from the slow corner's library: $count"
