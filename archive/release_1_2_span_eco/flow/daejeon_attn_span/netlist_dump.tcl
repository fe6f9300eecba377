# Connectivity of a layout or a synthesized netlist, one line a pin, for the ECO's cone comparison

if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
} else {
  foreach lef $::env(DUMP_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
}
set block [ord::get_db_block]

set out [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [$master getName] [$master getType] $x $y [$inst getPlacementStatus]] "\t"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    puts $out [join [list pin [$mterm getName] [$mterm getIoType] [$net getName] [$net getSigType]] "\t"]
  }
}
close $out
