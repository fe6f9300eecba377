# Clock repeaters on detoured tree nets
#
# A gated branch whose leaf buffers lie far apart can be routed round a
# crowded band, which doubles its wire. The sequencer's popped gate drove
# leaves 220 um apart over a 430 um route, and its far leaves saw 327 ps of
# slew at FF against the 320 ps limit. Each tree net whose global route gives
# a load more than the aim gets a repeater halfway to its slow loads, placed
# before detailed routing so that both halves are routed as usual.
set ::clock_repeater_aim 220.0
set ::clock_repeater_cell BUFx16f_ASAP7_75t_L

proc clock_net_slews {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isCore]} continue
    set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    if {$sta_net eq ""} continue
    set slow {}
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      set worst [expr {max($worst, $slew)}]
      if {$slew > 0.8 * $::clock_repeater_aim} {
        lappend slow $pin
      }
    }
    if {$worst > $::clock_repeater_aim} {
      lappend found [list $net $driver $worst $slow]
    }
  }
  return $found
}

estimate_parasitics -global_routing
set long_nets [clock_net_slews]
utl::info FLW 970 "[llength $long_nets] clock nets over [format %.0f $::clock_repeater_aim] ps of slew after global routing"

if {[llength $long_nets]} {
  global_route -start_incremental
  set count 0
  foreach entry $long_nets {
    lassign $entry net driver worst slow
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $slow {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $slow]) / 2.0 / $unit}]
    set y [expr {($driver_y + $sum_y / [llength $slow]) / 2.0 / $unit}]
    insert_buffer -buffer_cell $::clock_repeater_cell -load_pins $slow \
      -location [list $x $y] -buffer_name clkrepeat -net_name clkrepeat_net
    utl::info FLW 971 [format "%s: %.0f ps, repeater at (%.1f, %.1f) for %d of its loads" \
      [$net getName] $worst $x $y [llength $slow]]
    incr count
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_repeaters.rpt

  estimate_parasitics -global_routing
  set left [clock_net_slews]
  foreach entry $left {
    lassign $entry net driver worst slow
    utl::warn FLW 972 [format "%s still at %.0f ps after its repeater" [$net getName] $worst]
  }
}
