# Synthesis of one level, run as: gatesyn tools/synth.tcl

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(NUM_CORES)

# slow corner (SS, 0.63 V, 100 C), LVT first, macros last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach lib [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : {}}] {
  read_liberty $lib
}

# Thin and fractional drives crowd the rows (the platform bars them too).
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which becomes SDFH.
# Scan flops and clock gates come only from the layout scripts and the RTL's wrappers.
# Flops stay LVT: the stage budget counts on an LVT scan flop's clock-to-output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*}
set_dont_use {DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Sign-off's RTL check and eqcheck pair registers by name: keep every one, in its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# hardened levels below are built apart and come in by their Liberty view
foreach box [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort high -stages $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
