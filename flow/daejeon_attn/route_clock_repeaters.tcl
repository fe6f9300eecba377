# Clock repeaters on the routed tree
source $::env(LEVEL_DIR)/route_edits.tcl
# The flow's extraction read 21 ps of slew on a far leaf that sign-off read at
# 328 ps (limit 320), so routed length picks the nets. In r09 the two nets
# over 400 um read 328 and 281 ps, the next longest (324 um) 98 ps.
set ::repeater_length 380.0
set ::repeater_cell BUFx16f_ASAP7_75t_L

proc long_clock_nets {} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    set wire [$net getWire]
    if {$driver eq "NULL" || $wire eq "NULL" || ![[[$driver getInst] getMaster] isCore]} continue
    set length [expr {[$wire getLength] / double([$block getDbUnitsPerMicron])}]
    if {$length > $::repeater_length} {
      lappend found [list $net $driver $length]
    }
  }
  return $found
}

set long_nets [long_clock_nets]
utl::info FLW 980 "[llength $long_nets] clock nets routed over [format %.0f $::repeater_length] um"

if {[llength $long_nets]} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]

  set placed [begin_route_edit]
  set changed {}
  foreach entry $long_nets {
    lassign $entry net driver length
    lassign [$driver getAvgXY] ok driver_x driver_y
    set sides [dict create west {} east {}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      dict lappend sides [expr {$x < $driver_x ? "west" : "east"}] $iterm
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $net setDoNotTouch 0
    lappend changed $net
    # The buffer insertion refuses a net with any dont_touch cell on it, such
    # as an SRAM trunk buffer, so those are freed for the edit alone.
    set kept {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend kept $inst
      }
    }
    dict for {side iterms} $sides {
      if {![llength $iterms]} continue
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend pins [sta::db_to_sta_pin $iterm]
      }
      set x [expr {($driver_x + $sum_x / [llength $iterms]) / 2.0 / $unit}]
      set y [expr {($driver_y + $sum_y / [llength $iterms]) / 2.0 / $unit}]
      insert_buffer -buffer_cell $::repeater_cell -load_pins $pins \
        -location [list $x $y] -buffer_name clkrepeat -net_name clkrepeat_net
      utl::info FLW 981 [format "%s (%.0f um): %s repeater at (%.1f, %.1f) for %d loads" \
        [$net getName] $length $side $x $y [llength $iterms]]
    }
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
  }
  end_route_edit $placed $::env(REPORTS_DIR)/5_route_repeaters_drc.rpt

  foreach entry [long_clock_nets] {
    lassign $entry net driver length
    utl::warn FLW 982 [format "%s still routed over %.0f um after the repeaters" [$net getName] $length]
  }
}

source $::env(LEVEL_DIR)/route_port_hold.tcl
source $::env(LEVEL_DIR)/route_tap_rails.tcl
