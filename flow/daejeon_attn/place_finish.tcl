# Top after detailed placement: setup repair, then a buffer on every port
source $::env(COMMON_DIR)/place_repair.tcl

# Repair rebuilds port buffers into the logic behind them (out_tready then
# met an AND gate and an inverter). A signal port whose net reaches logic gets
# a buffer again.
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

set signal_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
  if {[$bterm getName] in {clk pclk}} continue
  lappend signal_ports $bterm
  if {[port_cell $bterm] eq "NULL"} {
    set box [$bterm getBBox]
    set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -location $location -buffer_name port_buffer
    utl::info FLW 971 "port [$bterm getName] buffered again"
  }
}

# scan_en reaches every scan flop. Under its case analysis the repair leaves
# its net alone, so the case is lifted while its buffer tree is built.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# The repair sizes scan_en's tree for placed wires, and routing left 164 of
# its pins over the 320 ps slew limit at SS. Every buffer of the tree is made
# a strong one and kept.
proc scan_enable_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend found $inst
      lappend found {*}[scan_enable_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
set strong_buffer [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set scan_enable_tree [scan_enable_buffers [[$block findBTerm scan_en] getNet]]
foreach inst $scan_enable_tree {
  $inst swapMaster $strong_buffer
}
utl::info FLW 973 "[llength $scan_enable_tree] buffers of the scan_en tree made BUFx6f"

# port buffers and the scan_en tree kept from here on
set kept [lmap inst $scan_enable_tree { $inst getName }]
foreach bterm $signal_ports {
  set cell [port_cell $bterm]
  if {$cell eq "NULL"} {
    utl::error FLW 972 "port [$bterm getName] has no buffer of its own"
  }
  if {![[$cell getMaster] isSequential]} {
    lappend kept [$cell getName]
  }
}
set_dont_touch [get_cells [lsort -unique $kept]]
detailed_placement
