# Parasitics of a level's saved stage, extracted or estimated
source [file dirname [info script]]/sta_libraries.tcl
read_corner_libraries SS $::env(MACRO_LIBS)
read_db $::env(DATABASE)

if {$::env(PARASITICS) eq "extracted"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(SPEF_FILE)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -$::env(PARASITICS) -spef_file $::env(SPEF_FILE)
}
