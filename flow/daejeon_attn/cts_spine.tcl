# Spine H-tree of the top register clock

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spine_root_buffer BUFx24_ASAP7_75t_L
set spine_half_buffer BUFx24_ASAP7_75t_L
set spine_tap_buffer BUFx24_ASAP7_75t_L

source $::env(LEVEL_DIR)/cts_cells.tcl

# spine extent: above the south tile row, over the whole core width
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set spine_bottom 0.0
set spine_top 1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "attn_tile"} continue
  set box [$inst getBBox]
  if {[$box yMax] < $core_middle * $dbu} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set quarter_width [expr {($core_right - $core_left) / 4}]

# root above the clk pin
set clock_port_net [$block findNet clk]
set clock_port [$block findBTerm clk]
set root_x [expr {[[$clock_port getBBox] xCenter] / double($dbu)}]
set sinks {}
foreach iterm [$clock_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set root_net [clock_buffer clkspine_root $spine_root_buffer $root_x [expr {$spine_bottom + 1.5}] $clock_port_net]
set ::spine_taps {}
foreach half {0 1} {
  set half_x [expr {$core_left + (2 * $half + 1) * $quarter_width}]
  set leg_net [clock_buffer clkspine_leg_$half $spine_half_buffer [expr {($root_x + $half_x) / 2}] $spine_middle $root_net]
  set half_net [clock_buffer clkspine_half_$half $spine_half_buffer $half_x $spine_middle $leg_net]
  foreach side {0 1} {
    set quarter [expr {2 * $half + $side}]
    set tap_x [expr {$core_left + ($quarter + 0.5) * $quarter_width}]
    lappend ::spine_taps [clock_buffer clkspine_tap_$quarter $spine_tap_buffer $tap_x $spine_middle $half_net]
  }
}

# Each sink goes to the tap of its quarter, except that the center region
# between the walls belongs whole to tap 2, so that the score tree's and the
# softmax's four-cycle loops share their clock path down to one tap.
set middle_boundary [expr {$core_left + 2 * $quarter_width}]
set walls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend walls [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set walls [lsort -real -index 0 $walls]
set center_gap {0 0}
foreach west [lrange $walls 0 end-1] east [lrange $walls 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > [lindex $center_gap 1] - [lindex $center_gap 0]} {
    set center_gap [list [lindex $west 1] [lindex $east 0]]
  }
}
if {[lindex $center_gap 0] < $middle_boundary && [lindex $center_gap 1] > $middle_boundary} {
  set middle_boundary [lindex $center_gap 0]
}
set boundaries [list [expr {$core_left + $quarter_width}] $middle_boundary [expr {$core_left + 3 * $quarter_width}]]
set counts {0 0 0 0}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set quarter 0
  foreach boundary $boundaries {
    if {$x >= $boundary} {
      incr quarter
    }
  }
  $iterm disconnect
  $iterm connect [lindex $::spine_taps $quarter]
  lset counts $quarter [expr {[lindex $counts $quarter] + 1}]
}
utl::info FLW 957 "spine tree: root at x = [format %.1f $root_x] um, quarters split at [lmap b $boundaries {format %.1f $b}] um, [llength $sinks] clk sinks on four taps: $counts"

# The spine tree is kept as built; the builder starts at each tap.
set spine_cells [get_cells clkspine_*]
set_dont_touch $spine_cells
set_dont_touch [get_nets {clk clkspine_root_net clkspine_leg_*_net clkspine_half_*_net}]
