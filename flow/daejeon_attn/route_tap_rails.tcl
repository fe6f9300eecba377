# Spine taps at their rails' vias
# A spine tap is a BUFx24 in a channel of rows between the SRAM walls, whose
# rails reach the grid only where an M5 stripe crosses them, every 5.4 um.
# In run r24 clkspine_tap_3 drew 83 uW 3.6 um along its rails from the
# nearest VSS via stack, and static IR at VSS read 2.8% there against a limit
# of 2.2%. A tap more than 2 um from the nearest VSS stripe in its rows
# therefore moves onto it, and other BUFx24 clock buffers within four rows
# and 2 um of a tap move ten rows further away. Their nets are routed again.
# The trunk's delay buffers and the smaller leaves stay where they are.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach_x [expr {2 * [$block getDbUnitsPerMicron]}]
set reach_y [expr {4 * $row_height}]
set step_y [expr {10 * $row_height}]

set stripes {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    lappend stripes [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set stripes [lsort -integer -unique $stripes]

set crowding {}
foreach tap [$block getInsts] {
  if {![string match clkspine_tap_* [$tap getName]]} continue
  set tap_box [$tap getBBox]
  set centre [expr {([$tap_box xMin] + [$tap_box xMax]) / 2}]
  set half [expr {([$tap_box xMax] - [$tap_box xMin]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] == [$tap_box yMin] && [$row_box xMin] <= $centre && [$row_box xMax] >= $centre} break
  }
  set best ""
  foreach x $stripes {
    if {$x - $half < [$row_box xMin] || $x + $half > [$row_box xMax]} continue
    if {$best eq "" || abs($x - $centre) < abs($best - $centre)} {
      set best $x
    }
  }
  if {$best ne "" && abs($best - $centre) > $reach_x} {
    lappend crowding [list $tap [expr {[$tap_box xMin] + $best - $centre}] [$tap_box yMin] "its VSS stripe"]
  }
  foreach inst [$block getInsts] {
    if {$inst eq $tap || [regexp {^clk(spine|trunk)_} [$inst getName]]} continue
    if {![string match BUFx24_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    set box [$inst getBBox]
    if {[$box xMax] < [$tap_box xMin] - $reach_x || [$box xMin] > [$tap_box xMax] + $reach_x} continue
    if {[$box yMax] < [$tap_box yMin] - $reach_y || [$box yMin] > [$tap_box yMax] + $reach_y} continue
    set away [expr {[$box yMin] < [$tap_box yMin] ? -$step_y : $step_y}]
    lappend crowding [list $inst [$box xMin] [expr {[$box yMin] + $away}] [$tap getName]]
  }
}

if {[llength $crowding]} {
  set placed [begin_route_edit]
  foreach entry $crowding {
    lassign $entry inst x y tap_name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {CLOCK SIGNAL}} continue
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      $net setDoNotTouch $kept
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    $inst setDoNotTouch $kept
    utl::info FLW 989 [format "%s moved to (%.2f, %.2f) um, by %s" [$inst getName] \
      [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] $tap_name]
  }
  end_route_edit $placed $::env(REPORTS_DIR)/5_route_tap_rails_drc.rpt
}
