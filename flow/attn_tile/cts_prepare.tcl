# Tile clock tree preparation
source $::env(COMMON_DIR)/cts_setup.tcl

# Clock gates in SLVT
# All but 166 registers sit behind one of the 69 clock gates, so a gate is a
# stage of almost every clock path. The row gates stand in the 1.08 um channel
# between the slices, where a gate stronger than ICGx2 does not fit.
set gate_cell ICGx2_ASAP7_75t_SL
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  replace_cell [get_cells [$inst getName]] $gate_cell
  incr swapped
}
utl::info FLW 966 "$swapped clock gates to $gate_cell"
detailed_placement
