# Top clock behind the tree builder

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_buffer BUFx24_ASAP7_75t_L
set branch_buffer BUFx16f_ASAP7_75t_L
set pin_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx12f_ASAP7_75t_L
set tap_buffer BUFx4f_ASAP7_75t_L
set trim_buffer BUFx2_ASAP7_75t_L
set sram_lead 60.0

source $::env(LEVEL_DIR)/cts_cells.tcl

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

# Leaf trim
# The builder leaves a few hundred registers near the taps up to 120 ps early,
# so their clock nets get delay cells, one a pass.
set trim_window 45.0
set trim_count 0

# Port budgets count from the clock's mean arrival, so the registers at the
# stream ports are also held to within a few ps below the mean. The APB ports
# are on pclk.
set port_window 10.0
source $::env(LEVEL_DIR)/port_registers.tcl
set port_registers [stream_port_registers [ord::get_db_block]]

proc register_groups {register_pins} {
  set groups {}
  foreach pin $register_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_property $pin arrival_max_rise]
  }
  return $groups
}
set port_nets {}
foreach pin $register_pins {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {[dict exists $port_registers $name]} {
    dict set port_nets [get_full_name [get_nets -of_objects $pin]] [dict get $port_registers $name]
  }
}
utl::info FLW 955 "[dict size $port_registers] port registers on [dict size $port_nets] clock nets"
for {set pass 1} {$pass <= 8} {incr pass} {
  estimate_parasitics -placement
  set groups [register_groups $register_pins]
  set latest -1e9
  dict for {net_name arrivals} $groups {
    set latest [expr {max($latest, [tcl::mathfunc::max {*}$arrivals])}]
  }
  set mean [mean_arrival $register_pins]
  set trimmed 0
  dict for {net_name arrivals} $groups {
    set floor [expr {$latest - $trim_window}]
    if {[dict exists $port_nets $net_name]} {
      set floor [expr {max($floor, $mean - $port_window)}]
    }
    if {[tcl::mathfunc::min {*}$arrivals] >= $floor} continue
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "leaf trim: no net $net_name in the database"
    }
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkspine_* [$driver getName]]} continue
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set input_net [$input getNet]
    lassign [pin_center $input] x y
    $input disconnect
    $input connect [clock_buffer clktrim_$trim_count $trim_buffer $x $y $input_net]
    incr trim_count
    incr trimmed
  }
  utl::info FLW 958 [format "leaf trim pass %d: %d clock nets delayed, latest register %.1f ps" $pass $trimmed $latest]
  if {$trimmed == 0} break
}
proc report_port_registers {register_pins port_registers} {
  foreach direction {input output} {
    set arrivals {}
    foreach pin $register_pins {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[dict exists $port_registers $name] && [dict get $port_registers $name] eq $direction} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    set mean [mean_arrival $register_pins]
    utl::info FLW 956 [format "%s port registers %.1f to %.1f ps from the registers' mean" $direction \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  }
}
report_port_registers $register_pins $port_registers

# Tile trunk from the spine halves, so a tile edge shares its clock path down
# to the half with the spine registers across it
unset_dont_touch [get_nets {clk clkspine_*}]
unset_dont_touch [get_cells clkspine_*]
set pair_x {}
foreach {left right} $columns {
  lappend pair_x [expr {($left + $right) / 2}]
}
set half_nets {}
set tap_inputs {}
foreach half {0 1} {
  set half_net [[[$block findInst clkspine_half_$half] findITerm Y] getNet]
  lappend half_nets $half_net
  lappend tap_inputs [lmap quarter [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
    [$block findInst clkspine_tap_$quarter] findITerm A
  }]
}
# A column pair's centre falls where its quarter's tap stands, and the two
# buffers legalized into one spot of a pin channel made the worst static drop
# of the top (2.61% at clktrunk_pair_3, run r13), so the pair buffer stands
# 20 um north of the middle.
set pair_y [expr {$spine_middle + 20.0}]
set pair_inputs {}
set pair_nets {}
foreach x $pair_x pair {0 1 2 3} {
  lappend pair_nets [clock_buffer clktrunk_pair_$pair $branch_buffer $x $pair_y [lindex $half_nets [expr {$pair / 2}]]]
  lappend pair_inputs [list [[$block findInst clktrunk_pair_$pair] findITerm A]]
}
foreach iterm $tile_pins {
  lassign [pin_center $iterm] x y
  set column [lsearch -real $columns $x]
  set offset [expr {$y < $spine_middle ? 3.0 : -3.0}]
  set name clktrunk_tile_[string map {\\ {} [ _ ] {} . _} [[$iterm getInst] getName]]
  $iterm connect [clock_buffer $name $pin_buffer $x [expr {$y + $offset}] [lindex $pair_nets [expr {$column / 2}]]]
}
utl::info FLW 943 "[llength $tile_pins] tile clock pins on the spine's halves"

# SRAM clocks back on their gates. Each gate then takes its clock from a tree
# net that clocks its SRAM the lead ahead of the spine registers, through a
# small buffer at that net, so the tree's upper nets carry no long stubs.
estimate_parasitics -placement
set ::tree_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getName] eq "clk"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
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
# Only tree nets within reach of the gate are taken: a far one left a tap net
# of over 380 um and its gate past the slew limit.
set ::tap_reach 60.0
proc best_tree_sink {wanted gate_x gate_y} {
  set best {}
  set nearest {}
  foreach iterm $::tree_sinks {
    lassign [pin_center $iterm] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm $x $y]
    }
    if {$distance > $::tap_reach} continue
    set cost [expr {abs([arrival "[[$iterm getInst] getName]/A"] - $wanted) + 0.2 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $iterm $x $y]
    }
  }
  if {$best eq ""} {
    return $nearest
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
foreach pass {1 2 3 4} {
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


# Tile registers aligned with the spine registers
# Estimated wires read both top trees about 16% slower than extraction (r06c:
# 490 against 422 ps), while the tile view is extracted, so its insertion is
# scaled up to match.
set estimate_scale 1.16
set tile_pin_names [lmap iterm $tile_pins { string cat [[$iterm getInst] getName] / clk }]
set tile_delay [expr {$estimate_scale * [tile_insertion $::env(TILE_VIEWS)/attn_tile_ss.lib]}]
proc tile_gap {tile_pin_names register_pins tile_delay} {
  expr {[mean_arrival [get_pins $tile_pin_names]] + $tile_delay - [mean_arrival $register_pins]}
}
set register_delays 0
set trunk_delays 0
set step 8.0
set gap [tile_gap $tile_pin_names $register_pins $tile_delay]
utl::info FLW 954 [format "tile registers %+.1f ps from the spine registers before alignment" $gap]

# The delay goes in on one side only, one buffer a time on every branch: ahead
# of each half's two taps when the registers are early, ahead of each column
# pair's buffer when the tiles are. A step that overshoots by more than the
# gap it closed is taken out again.
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}
set register_heads $tap_inputs
set trunk_heads $pair_inputs
set delay_side [expr {$gap > 0 ? "register" : "trunk"}]
while {abs($gap) > $step && $register_delays + $trunk_delays < 8} {
  set added {}
  set heads [expr {$delay_side eq "register" ? $register_heads : $trunk_heads}]
  foreach loads $heads branch [lsort -integer [lrange {0 1 2 3} 0 [expr {[llength $heads] - 1}]]] {
    if {$delay_side eq "register"} {
      set name clktrunk_delay_${branch}_$register_delays
    } else {
      set name clktrunk_trunk_delay_${branch}_$trunk_delays
    }
    set input_net [[lindex $loads 0] getNet]
    lassign [pin_center [lindex $loads 0]] x y
    set delayed [clock_buffer $name $delay_buffer $x $y $input_net]
    move_loads $loads $delayed
    lappend added [list $name $input_net $loads]
  }
  if {$delay_side eq "register"} {
    incr register_delays
  } else {
    incr trunk_delays
  }
  estimate_parasitics -placement
  set new_gap [tile_gap $tile_pin_names $register_pins $tile_delay]
  if {$new_gap * $gap < 0 && abs($new_gap) > abs($gap)} {
    foreach entry $added {
      lassign $entry name input_net loads
      set inst [$block findInst $name]
      set net [[$inst findITerm Y] getNet]
      move_loads $loads $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    if {$delay_side eq "register"} {
      incr register_delays -1
    } else {
      incr trunk_delays -1
    }
    estimate_parasitics -placement
    break
  }
  set gap $new_gap
  if {$gap * ($delay_side eq "register" ? 1 : -1) < 0} break
}
set gap [tile_gap $tile_pin_names $register_pins $tile_delay]
utl::info FLW 945 [format "%d delay buffers ahead of each half's taps, %d ahead of each column pair; tile registers %+.1f ps from the spine registers" \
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

# Repair would size or remove buffers placed by hand, so the spine tree, the
# trunk, their taps and trims and their nets are kept as they are.
set trunk_cells [get_cells {clkspine_* clktrunk_* clktrim_*}]
set_dont_touch [get_nets clk]
set trunk_nets [get_nets -of_objects [get_pins -of_objects $trunk_cells -filter "direction == output"]]
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets

# The hand-placed nets take the builder's wider spacing rule, as its own upper
# levels do, except those that drive registers.
set ruled 0
foreach net $trunk_nets {
  set drives_registers 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property [get_property $pin instance] is_sequential] && ![get_property [get_property $pin instance] is_macro]} {
      set drives_registers 1
      break
    }
  }
  if {$drives_registers} continue
  assign_ndr -ndr CTS_NDR_0 -net [get_full_name $net]
  incr ruled
}
utl::info FLW 953 "$ruled hand-placed clock nets take the rule CTS_NDR_0"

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
