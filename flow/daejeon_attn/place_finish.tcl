# Top after detailed placement: setup repair, then a buffer on every port
source $::env(COMMON_DIR)/place_repair.tcl

# Repair rebuilds port buffers into the logic behind them (out_tready then
# met an AND gate and an inverter). A signal port whose net reaches logic gets
# a buffer again, and the port buffers are kept from here on.
set block [ord::get_db_block]
set port_buffer BUFx2_ASAP7_75t_R
# the buffer or register alone on a port's net, else NULL
proc port_cell {bterm} {
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] != 1} {
    return NULL
  }
  set master [[lindex $cells 0] getMaster]
  if {[string match BUF* [$master getName]] || [$master isSequential]} {
    return [lindex $cells 0]
  }
  return NULL
}

set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  if {[port_cell $bterm] eq "NULL"} {
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location $location -buffer_name port_buffer
    utl::info FLW 971 "port $name buffered again"
  }
  set cell [port_cell $bterm]
  if {$cell eq "NULL"} {
    utl::error FLW 972 "port $name has no buffer of its own"
  }
  if {![[$cell getMaster] isSequential]} {
    lappend kept [$cell getName]
  }
}
set_dont_touch [get_cells $kept]
detailed_placement

# scan_en reaches every scan flop. Under its case analysis the repair leaves
# its net alone, so the case is lifted while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement
