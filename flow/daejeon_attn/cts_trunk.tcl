# Top clock trunk, after the register tree is built
#
# The tiles' clock pins and the SRAM clocks were kept off the tree builder
# (cts_prepare.tcl). Here the tile pins get a trunk of their own from the clk
# port, the earlier of the register tree and the trunk is delayed at its root
# until the tile registers line up with the spine registers, and each SRAM gate is moved to the tree net that
# clocks its SRAM about 60 ps ahead of the spine registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx24_ASAP7_75t_L
set branch_buffer BUFx16f_ASAP7_75t_L
set pin_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx4f_ASAP7_75t_L
set sram_lead 60.0

proc clock_buffer {name master_name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# Insertion delay of the tile at the slow corner, from its timing view: the
# middle of its shortest and longest clock path at a 40 ps input slew
proc tile_insertion {lib_file} {
  set text [read [open $lib_file]]
  set found {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $type;\\s*cell_rise\\(\\w+\\) \{\\s*values\\(\"(\[^\"\]*)\"" $text -> values]} {
      error "no $type table in $lib_file"
    }
    lappend found [lindex [split $values ,] 4]
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2.0}
}

set clock_port_net [$block findNet clk]
set register_pins [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} continue
  set pin
}]

# tile clock pins, by column (x) and side (spine edge y)
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_tile"} continue
  lappend tile_pins [$inst findITerm clk]
}
set spine_bottom 1e9
set spine_top -1e9
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  set spine_bottom [expr {min($spine_bottom, $y)}]
  set spine_top [expr {max($spine_top, $y)}]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set columns [lsort -real -unique [lmap iterm $tile_pins { lindex [pin_center $iterm] 0 }]]
if {[llength $columns] != 8} {
  error "expected 8 tile columns, found [llength $columns]"
}

# H-tree over the eight columns: root, two halves, four column pairs, then one
# small buffer beside each tile pin in the spine's edge band
set pair_x {}
foreach {left right} $columns {
  lappend pair_x [expr {($left + $right) / 2}]
}
set half_x [list [expr {([lindex $pair_x 0] + [lindex $pair_x 1]) / 2}] [expr {([lindex $pair_x 2] + [lindex $pair_x 3]) / 2}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2}]

# entry buffer at the spine's edge above the clk pin, driving the register tree
# and the trunk
set register_root {}
foreach iterm [$clock_port_net getITerms] {
  if {[string match clkbuf_* [[$iterm getInst] getName]]} {
    lappend register_root $iterm
  }
}
if {[llength $register_root] != 1} {
  error "expected one register tree root on the clk port net, found [llength $register_root]"
}
set register_root [lindex $register_root 0]
set clock_port [$block findBTerm clk]
lassign [pin_center $register_root] register_root_x register_root_y
set entry_x [expr {[[$clock_port getBBox] xCenter] / double($dbu)}]
$register_root disconnect
set entry_net [clock_buffer clktrunk_entry $trunk_buffer $entry_x [expr {$spine_bottom + 3.0}] $clock_port_net]
$register_root connect $entry_net

set root_net [clock_buffer clktrunk_root $trunk_buffer $root_x $spine_middle $entry_net]
set half_nets {}
foreach x $half_x index {0 1} {
  lappend half_nets [clock_buffer clktrunk_half_$index $trunk_buffer $x $spine_middle $root_net]
}
set pair_nets {}
foreach x $pair_x index {0 1 2 3} {
  lappend pair_nets [clock_buffer clktrunk_pair_$index $branch_buffer $x $spine_middle [lindex $half_nets [expr {$index / 2}]]]
}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  set column [lsearch -real $columns $x]
  set offset [expr {$y < $spine_middle ? 3.0 : -3.0}]
  set name clktrunk_tile_[string map {\\ {} [ _ ] {} . _} [[$iterm getInst] getName]]
  $iterm connect [clock_buffer $name $pin_buffer $x [expr {$y + $offset}] [lindex $pair_nets [expr {$column / 2}]]]
}
utl::info FLW 943 "[llength $tile_pins] tile clock pins on the trunk"

# SRAM clocks back on their gates. Each gate then takes its clock from a tree
# net that clocks its SRAM the lead ahead of the spine registers, through a
# small buffer at that net, so the tree's upper nets carry no long stubs.
estimate_parasitics -placement
set ::tree_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_*_clk [[$iterm getInst] getName]]} {
      lappend ::tree_sinks $iterm
    }
  }
}
set register_arrival [mean_arrival $register_pins]

set sram_pins {}
set tap_count 0
dict for {name net_name} $::sram_clock_nets {
  set sram_pin [[$block findInst $name] findITerm clk]
  $sram_pin connect [$block findNet $net_name]
  lappend sram_pins $sram_pin
}

# each SRAM's gate beside its clock pin, just outside the macro
foreach sram_pin $sram_pins {
  set gate [[[$sram_pin getNet] getFirstOutput] getInst]
  set macro_box [[$sram_pin getInst] getBBox]
  lassign [pin_center $sram_pin] pin_x pin_y
  if {abs($pin_x - [$macro_box xMax] / double($dbu)) < abs($pin_x - [$macro_box xMin] / double($dbu))} {
    set gate_x [expr {[$macro_box xMax] / double($dbu) + 1.5}]
  } else {
    set gate_x [expr {[$macro_box xMin] / double($dbu) - 3.0}]
  }
  $gate setLocation [expr {round($gate_x * $dbu)}] [expr {round($pin_y * $dbu)}]
}
estimate_parasitics -placement

# A first pass assumes 20 ps in the tap buffer and its wire; later passes
# correct each SRAM by the error measured.
proc best_tree_sink {wanted gate_x gate_y} {
  set best {}
  foreach iterm $::tree_sinks {
    lassign [pin_center $iterm] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set cost [expr {abs([arrival "[[$iterm getInst] getName]/A"] - $wanted) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $iterm $x $y]
    }
  }
  return $best
}
set sram_taps {}
foreach sram_pin $sram_pins {
  set gate [[[$sram_pin getNet] getFirstOutput] getInst]
  set gate_pin [$gate findITerm CLK]
  set gate_delay [expr {[arrival "[[$sram_pin getInst] getName]/clk"] - [arrival "[$gate getName]/CLK"]}]
  lassign [pin_center $gate_pin] gate_x gate_y
  set wanted [expr {$register_arrival - $sram_lead - $gate_delay - 20.0}]
  lassign [best_tree_sink $wanted $gate_x $gate_y] cost iterm x y
  set tap [clock_buffer clktrunk_sram_$tap_count $tap_buffer $x $y [$iterm getNet]]
  $gate_pin disconnect
  $gate_pin connect $tap
  lappend sram_taps [list $sram_pin [$block findInst clktrunk_sram_$tap_count] $wanted $gate_x $gate_y]
  incr tap_count
}
foreach pass {1 2} {
  estimate_parasitics -placement
  set register_arrival [mean_arrival $register_pins]
  set moved 0
  set corrected {}
  foreach entry $sram_taps {
    lassign $entry sram_pin tap wanted gate_x gate_y
    set error [expr {[arrival "[[$sram_pin getInst] getName]/clk"] - ($register_arrival - $sram_lead)}]
    if {abs($error) > 8.0} {
      set wanted [expr {$wanted - $error}]
      lassign [best_tree_sink $wanted $gate_x $gate_y] cost iterm x y
      set input [$tap findITerm A]
      $input disconnect
      $input connect [$iterm getNet]
      $tap setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
    }
    lappend corrected [list $sram_pin $tap $wanted $gate_x $gate_y]
  }
  set sram_taps $corrected
  utl::info FLW 950 "SRAM tap pass $pass: $moved taps moved"
}
estimate_parasitics -placement

# Tile registers line up with the spine registers at the slow corner: the
# tile pins' arrival plus the tile's own insertion, from its view, meets the
# registers' mean. Whichever side is early gets delay buffers at its root.
# Estimated wires read both top trees about 16% slower than extraction does
# (r06c: 490 against 422 ps at the registers, 330 against 286 at the tile
# pins), while the view's insertion is extracted, so it is scaled up by as
# much to compare like with like.
set estimate_scale 1.16
set tile_pin_names [lmap iterm $tile_pins { string cat [[$iterm getInst] getName] / clk }]
set tile_delay [expr {$estimate_scale * [tile_insertion $::env(TILE_VIEWS)/attn_tile_ss.lib]}]
proc tile_gap {tile_pin_names register_pins tile_delay} {
  expr {[mean_arrival [get_pins $tile_pin_names]] + $tile_delay - [mean_arrival $register_pins]}
}
set register_chain $entry_net
set trunk_chain $entry_net
set register_delays 0
set trunk_delays 0
set step 8.0
set gap [tile_gap $tile_pin_names $register_pins $tile_delay]
while {abs($gap) > $step && $register_delays + $trunk_delays < 16} {
  if {$gap > 0} {
    $register_root disconnect
    set register_chain [clock_buffer clktrunk_delay_$register_delays $delay_buffer $register_root_x $register_root_y $register_chain]
    $register_root connect $register_chain
    incr register_delays
  } else {
    set trunk_input [[$block findInst clktrunk_root] findITerm A]
    $trunk_input disconnect
    set trunk_chain [clock_buffer clktrunk_trunk_delay_$trunk_delays $delay_buffer $root_x [expr {$spine_middle - 2.0}] $trunk_chain]
    $trunk_input connect $trunk_chain
    incr trunk_delays
  }
  estimate_parasitics -placement
  set gap [tile_gap $tile_pin_names $register_pins $tile_delay]
}
utl::info FLW 945 [format "%d delay buffers at the register tree root, %d at the trunk root; tile registers %+.1f ps from the spine registers" \
  $register_delays $trunk_delays $gap]

# hold into the tiles, for the log; repair mends what is short
set tile_inputs {}
foreach iterm $tile_pins {
  foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "direction == input"] {
    if {[get_property $pin name] ne "clk"} {
      lappend tile_inputs $pin
    }
  }
}
set tile_hold 1e9
foreach pin $tile_inputs {
  set tile_hold [expr {min($tile_hold, [get_property $pin slack_min])}]
}
utl::info FLW 944 [format "worst hold into the tiles %.1f ps" $tile_hold]

# Repair would size or remove buffers placed by hand, so the trunk, its taps
# and its nets are kept as they are.
set trunk_cells [get_cells clktrunk_*]
set_dont_touch $trunk_cells
set_dont_touch [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]

# arrival of each group at the slow corner
proc group_line {label pins} {
  set values [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set total [tcl::mathop::+ {*}$values]
  format "%-10s %5d pins, %.1f to %.1f ps, mean %.1f" $label [llength $values] [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]
}
utl::info FLW 946 [group_line registers $register_pins]
utl::info FLW 947 [group_line tiles [get_pins $tile_pin_names]]
utl::info FLW 948 [group_line SRAMs [get_pins [lmap iterm $sram_pins { string cat [[$iterm getInst] getName] /clk }]]]
utl::info FLW 949 [format "tile insertion %.1f ps at the slow corner, from the tile's view" [tile_insertion $::env(TILE_VIEWS)/attn_tile_ss.lib]]
