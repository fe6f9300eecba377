# Top clock tree preparation
source $::env(COMMON_DIR)/cts_setup.tcl

# The tree builder balances the tiles by their views and puts the SRAMs on one
# macro tree, far from the spine registers, so both come off while it runs.
set block [ord::get_db_block]
set ::sram_clock_nets {}
set tile_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$master getName] eq "attn_tile"} {
    incr tile_count
  } else {
    dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  }
  $pin disconnect
}
utl::info FLW 941 "$tile_count tile and [dict size $::sram_clock_nets] SRAM clock pins taken off the clock nets"

source $::env(LEVEL_DIR)/cts_spine.tcl
