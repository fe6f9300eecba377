# Top clock tree: SRAM clocks back on, then timing repair behind the tree
set block [ord::get_db_block]
dict for {name net_name} $::sram_clock_nets {
  [[$block findInst $name] findITerm clk] connect [$block findNet $net_name]
}
utl::info FLW 942 "[dict size $::sram_clock_nets] SRAM clock pins back on their gates"

source $::env(COMMON_DIR)/cts_repair.tcl
