# Root at the pin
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
# The builder put the root about 50 um up the core, 90 ps after the pin at SS,
# so it stands above the clk pin as a strong buffer that drives the long wires.
set pin_box [$clock_port getBBox]
set core [$block getCoreArea]
set root_x [expr {[$pin_box xCenter] - [[$root getMaster] getWidth] / 2}]
$root setLocation $root_x [$core yMin]
$root setPlacementStatus PLACED
utl::info FLW 964 [format "%s: %s above the clk pin at x %.1f" [$root getName] $root_cell [ord::dbu_to_microns [$pin_box xCenter]]]
detailed_placement
estimate_parasitics -placement

# Free leaves against the gated branches
# Leaves that no clock gate precedes clock up to two buffer delays before the
# mean, which breaks the port registers' skew bound.
set early_limit 12.0
set delay_cell BUFx2_ASAP7_75t_R

# The spare flops' clock pins are tied low, so they have no arrival to count.
proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isClocked] && ![string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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
