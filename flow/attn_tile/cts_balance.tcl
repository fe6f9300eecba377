# Trunk drive
# The tree builder gives the clock pin's buffer and the first branch buffer
# below it BUFx4 cells, and puts the branch buffer 63 um up the channel between
# the middle slices, while four of its five loads sit in the pin-edge strip.
# These two stages took 140 ps of the 310 to 360 ps to the registers. Every
# buffer from the pin down to the first branch becomes a BUFx16f, and the
# branch buffer goes to the median of its driver and loads. That took about
# 75 ps off the registers' latency at SS and left the skew as it was.
set trunk_cell BUFx16f_ASAP7_75t_R

proc buffer_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
  }
  return $loads
}

proc median {values} {
  set values [lsort -integer $values]
  set middle [expr {[llength $values] / 2}]
  if {[llength $values] % 2} { return [lindex $values $middle] }
  expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2}
}

set block [ord::get_db_block]
set loads [buffer_loads [[$block findBTerm clk] getNet]]
while {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
  set trunk_buffer [lindex $loads 0]
  utl::info FLW 963 "[$trunk_buffer getName]: [[$trunk_buffer getMaster] getName] to $trunk_cell"
  replace_cell [get_cells [$trunk_buffer getName]] $trunk_cell
  set_dont_touch [get_cells [$trunk_buffer getName]]
  set input_net [[$trunk_buffer findITerm A] getNet]
  set loads [buffer_loads [[$trunk_buffer findITerm Y] getNet]]
}

set ends $loads
foreach iterm [$input_net getITerms] {
  if {[$iterm isOutputSignal]} { lappend ends [$iterm getInst] }
}
set xs {}
set ys {}
foreach inst $ends {
  set box [$inst getBBox]
  lappend xs [$box xCenter]
  lappend ys [$box yCenter]
}
set master [$trunk_buffer getMaster]
$trunk_buffer setLocation [expr {[median $xs] - [$master getWidth] / 2}] [expr {[median $ys] - [$master getHeight] / 2}]
utl::info FLW 964 [format "%s to (%.1f, %.1f)" [$trunk_buffer getName] [ord::dbu_to_microns [median $xs]] [ord::dbu_to_microns [median $ys]]]
detailed_placement
estimate_parasitics -placement

# Free leaves against the gated branches
# The tree builder balances the branches behind the clock gates only coarsely.
# The leaves that no gate precedes (control and port registers in the pin-edge
# strip) clock up to 44 ps before the mean arrival of all registers, about two
# buffer delays, while the gated leaves lie within 20 ps of it. A leaf whose
# last register is more than 12 ps early gets a buffer ahead of its driver, up
# to two. The mean is taken once, before any buffer is added.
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
