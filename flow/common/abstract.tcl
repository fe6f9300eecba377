# Abstract of a hardened level: LEF and one corner's Liberty
set corner $::env(VIEW_CORNER)
# One corner a session, because with several loaded the fast view takes the
# slow clock-to-output.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
# the level's macros (SRAMs, hardened blocks) at the same corner
foreach lib [expr {[info exists ::env(VIEW_MACRO_LIBS)] ? $::env(VIEW_MACRO_LIBS) : {}}] {
  read_liberty $lib
}
read_db $::env(DATABASE)

# extracted wires before the constraints as well, whose port delays count
# from the registers' mean clock arrival
if {$::env(ROUTED)} {
  read_spef $::env(VIEW_SPEF)
}

# The view's SDC has no set_driving_cell, which write_timing_model would count into every arc.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc $::env(VIEW_SDC)
# A routed layout is timed on the corner's extracted SPEF (max RC at SS, min
# at FF, typical at TT), read again since a set_load read after it is timed
# wrongly until then. Before routing the wires are estimated.
if {$::env(ROUTED)} {
  read_spef $::env(VIEW_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}
if {$::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(DESIGN_NAME)_[string tolower $corner] $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
