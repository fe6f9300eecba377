# Netlist of a saved layout, with physical cells and supplies only for LVS
read_db $::env(DATABASE)
if {[info exists ::env(NETLIST_LVS)] && $::env(NETLIST_LVS)} {
  write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
} else {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(NETLIST_FILE)
}
