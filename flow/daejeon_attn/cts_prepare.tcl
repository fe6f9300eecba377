# Top clock tree preparation
source $::env(COMMON_DIR)/cts_setup.tcl

# The tree builder would put the SRAMs on the tiles' macro tree and clock them
# far from the spine registers, so their clock pins come off their gates while
# the tree is built, and go back on in cts_finish.tcl.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "attn_tile"} continue
  set pin [$inst findITerm clk]
  dict set ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
utl::info FLW 941 "[dict size $::sram_clock_nets] SRAM clock pins taken off their gates"
