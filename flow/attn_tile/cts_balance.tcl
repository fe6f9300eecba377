# Root at the pin
# The tree builder puts its root near the middle of its loads, about 50 um up
# the core, so the port drives that whole wire and the root's output came 90 ps
# after the pin at SS. The root moves to the row above the clk pin and becomes
# a strong buffer, which drives the long wires itself.
set root_cell BUFx24_ASAP7_75t_SL

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set root {}
foreach iterm [[$clock_port getNet] getITerms] {
  if {[$iterm isInputSignal]} { lappend root [$iterm getInst] }
}
if {[llength $root] != 1 || ![string match BUF* [[[lindex $root 0] getMaster] getName]]} {
  utl::error FLW 965 "the clk pin drives [llength $root] cells, not one root buffer"
}
set root [lindex $root 0]
replace_cell [get_cells [$root getName]] $root_cell
set_dont_touch [get_cells [$root getName]]
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_x [expr {[$pin_box xCenter] - [[$root getMaster] getWidth] / 2}]
$root setLocation $root_x [$core yMin]
$root setPlacementStatus PLACED
utl::info FLW 964 [format "%s: %s above the clk pin at x %.1f" [$root getName] $root_cell [ord::dbu_to_microns [$pin_box xCenter]]]
detailed_placement
estimate_parasitics -placement

# Free leaves against the gated branches
# The tree builder balances the branches behind the clock gates only coarsely.
# The leaves that no gate precedes (control and port registers in the pin-edge
# strip) have one stage fewer and clock up to two buffer delays before the mean
# arrival of all registers, which breaks the port registers' skew bound. A leaf
# whose last register is more than 12 ps early gets a buffer ahead of its
# driver, up to two. The mean is taken once, before any buffer is added.
set early_limit 12.0
set delay_cell BUFx2_ASAP7_75t_R

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isClocked] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc last_arrival {pins} {
  set latest -1e9
  foreach pin $pins { set latest [expr {max($latest, [clock_arrival $pin])}] }
  return $latest
}

set total 0.0
set count 0
set leaves {}
foreach net [$block getNets] {
  set pins [register_clock_pins $net]
  if {![llength $pins]} continue
  foreach pin $pins {
    set total [expr {$total + [clock_arrival $pin]}]
    incr count
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    lappend leaves [list $net [$driver getInst] $pins]
  }
}
set mean [expr {$total / $count}]

set added 0
for {set round 1} {$round <= 2} {incr round} {
  foreach leaf $leaves {
    lassign $leaf net leaf_buffer pins
    set early [expr {$mean - [last_arrival $pins]}]
    if {$early <= $early_limit} continue
    set delay [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins "[$leaf_buffer getName]/A"] \
      -buffer_name clkdelay -net_name clkdelay_net]
    set_dont_touch $delay
    incr added
    utl::info FLW 961 [format "%s: last register %.1f ps before the mean, buffer %d ahead" [$net getName] $early $round]
  }
  estimate_parasitics -placement
}
utl::info FLW 962 [format "%d delay buffers ahead of early leaves (mean arrival %.1f ps over %d registers)" $added $mean $count]

detailed_placement
estimate_parasitics -placement
