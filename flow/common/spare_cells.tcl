# Spare cell groups on a grid over the free rows, after global placement
source $::env(COMMON_DIR)/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_target $::env(SPARE_GROUPS)

# the flop that most of the level's chains use
set flop_counts [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    dict incr flop_counts $name
  }
}
if {![dict size $flop_counts]} {
  utl::error FLW 915 "no scan flop to take as the spare flop"
}
set flop_master [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_counts] 0]

# masters and the group's footprint
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_widths {0 0}
set masters [dict create]
foreach {role master_name row} $::spare_mix {
  if {$master_name eq "scan_flop"} {
    set master_name $flop_master
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 915 "no master $master_name for the spare $role"
  }
  dict set masters $role $master
  lset row_widths $row [expr {[lindex $row_widths $row] + [$master getWidth]}]
}
set group_width [expr {[tcl::mathfunc::max {*}$row_widths]}]

# row pieces by height, and the rows' extent
set rows [dict create]
set row_area 0.0
set left 1e30
set bottom 1e30
set right -1e30
set top -1e30
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}

# Grid over the rows' extent: the column and row counts nearest the target,
# with pitches no more than 2:1 apart. A point on a macro moves to the nearest
# free rows, so that the pin channels between SRAMs get groups as well.
set extent_x [expr {$right - $left}]
set extent_y [expr {$top - $bottom}]
set best {}
set best_miss 1e9
for {set columns 1} {$columns <= $group_target} {incr columns} {
  set pitch_x [expr {double($extent_x) / $columns}]
  for {set grid_rows 1} {$grid_rows <= $group_target} {incr grid_rows} {
    set pitch_y [expr {double($extent_y) / $grid_rows}]
    if {$pitch_y > 2 * $pitch_x || $pitch_x > 2 * $pitch_y} continue
    set miss [expr {abs($columns * $grid_rows - $group_target) + abs(log($pitch_x / $pitch_y)) / 10}]
    if {$miss < $best_miss} {
      set best_miss $miss
      set best [list $columns $grid_rows $pitch_x $pitch_y]
    }
  }
}
lassign $best columns grid_rows pitch_x pitch_y
set points {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $grid_rows} {incr j} {
    lappend points [list [expr {$left + ($i + 0.5) * $pitch_x}] [expr {$bottom + ($j + 0.5) * $pitch_y}]]
  }
}

# The group takes two rows. Its spot is the nearest one where both rows are
# free for its width and no other group stands.
proc group_spot {rows row_height width site_width taken x y} {
  set best ""
  set best_distance 1e30
  dict for {lower pieces} $rows {
    set upper [expr {$lower + $row_height}]
    if {![dict exists $rows $upper]} continue
    foreach low $pieces {
      foreach high [dict get $rows $upper] {
        set start [expr {max([lindex $low 0], [lindex $high 0])}]
        set end [expr {min([lindex $low 1], [lindex $high 1])}]
        if {$end - $start < $width} continue
        set spot_x [expr {min(max($x - $width / 2, $start), $end - $width)}]
        set spot_x [expr {$start + int(($spot_x - $start) / $site_width) * $site_width}]
        set distance [expr {hypot($spot_x + $width / 2 - $x, $upper - $y)}]
        if {$distance >= $best_distance} continue
        set clear 1
        foreach box $taken {
          lassign $box box_x box_y
          if {abs($box_x - $spot_x) < $width + 2 * $site_width && abs($box_y - $lower) < 2 * $row_height} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set best_distance $distance
          set best [list $spot_x $lower [lindex $low 2] [lindex $high 2]]
        }
      }
    }
  }
  return $best
}

# Cell area after global placement in bins of 1 um, for the search below
set ::bin_size $dbu
set ::occupied [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  set bin [list [expr {[$box xCenter] / $::bin_size}] [expr {[$box yCenter] / $::bin_size}]]
  dict incr ::occupied $bin [expr {[$master getWidth] * [$master getHeight]}]
}

proc occupancy {x y width height} {
  set area 0
  for {set i [expr {($x - $::bin_size) / $::bin_size}]} {$i <= ($x + $width + $::bin_size) / $::bin_size} {incr i} {
    for {set j [expr {($y - $::bin_size) / $::bin_size}]} {$j <= ($y + $height + $::bin_size) / $::bin_size} {incr j} {
      if {[dict exists $::occupied [list $i $j]]} {
        incr area [dict get $::occupied [list $i $j]]
      }
    }
  }
  return $area
}

# Around the nearest spot, the group takes the spot within a quarter pitch
# whose surroundings hold the least cell area, so that legalization moves few
# cells. On the nearest spots alone the routed top read -59.2 ps of setup on a
# RoPE path, and -0.2 ps with this search.
proc emptiest_spot {rows row_height width site_width taken spot reach} {
  lassign $spot near_x near_y
  set best $spot
  set best_score [occupancy $near_x $near_y $width [expr {2 * $row_height}]]
  set step [expr {10 * $site_width}]
  dict for {lower pieces} $rows {
    if {abs($lower - $near_y) > $reach} continue
    set upper [expr {$lower + $row_height}]
    if {![dict exists $rows $upper]} continue
    foreach low $pieces {
      foreach high [dict get $rows $upper] {
        set start [expr {max([lindex $low 0], [lindex $high 0], $near_x - $reach)}]
        set end [expr {min([lindex $low 1], [lindex $high 1], $near_x + $width + $reach)}]
        set start [expr {[lindex $low 0] + (($start - [lindex $low 0] + $site_width - 1) / $site_width) * $site_width}]
        for {set spot_x $start} {$spot_x + $width <= $end} {incr spot_x $step} {
          set score [occupancy $spot_x $lower $width [expr {2 * $row_height}]]
          if {$score >= $best_score} continue
          set clear 1
          foreach box $taken {
            lassign $box box_x box_y
            if {abs($box_x - $spot_x) < $width + 2 * $site_width && abs($box_y - $lower) < 2 * $row_height} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set best_score $score
            set best [list $spot_x $lower [lindex $low 2] [lindex $high 2]]
          }
        }
      }
    }
  }
  return $best
}

# Regions keep out every cell outside their group, so a spare inside a
# region's box joins its group.
proc region_group {block x y} {
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# Every input low through the group's tie cell, and outputs open. The flops'
# clock pins are tied low too, and an ECO that takes a flop moves its clock pin
# to a leaf of the clock that it needs: hung on clk for the tree builder, the
# tile's 32 spare flops made its registers' mean clock arrival 31 ps later.
# The flops stay free of dont_touch, at which the tree builder stops once one
# is on a clock (ODB-0370).
set reach [expr {round(min($pitch_x, $pitch_y) / 4)}]
set taken {}
set number 0
set in_regions 0
foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
  lassign $point x y
  set spot [group_spot $rows $row_height $group_width $site_width $taken $x $y]
  if {$spot eq ""} {
    utl::error FLW 915 [format "no free spot for a spare group near %.1f %.1f um" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  set spot [emptiest_spot $rows $row_height $group_width $site_width $taken $spot $reach]
  lassign $spot spot_x spot_y lower_orient upper_orient
  lappend taken [list $spot_x $spot_y]
  set tag [format %02d $number]

  set low [odb::dbNet_create $block spare_${tag}_low]
  set next_x [list $spot_x $spot_x]
  foreach {role master_name row} $::spare_mix {
    set inst [odb::dbInst_create $block [dict get $masters $role] spare_${tag}_$role]
    set inst_x [lindex $next_x $row]
    set inst_y [expr {$spot_y + $row * $row_height}]
    $inst setOrient [expr {$row ? $upper_orient : $lower_orient}]
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus PLACED
    lset next_x $row [expr {$inst_x + [[$inst getMaster] getWidth]}]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      if {[$mterm getIoType] eq "INPUT" || $role eq "tie"} {
        $iterm connect $low
      }
    }
    if {![string match flop* $role]} {
      $inst setDoNotTouch 1
    }
    set group [region_group $block [expr {$inst_x + [[$inst getMaster] getWidth] / 2}] $inst_y]
    if {$group ne "NULL"} {
      $group addInst $inst
      incr in_regions
    }
  }
  $low setDoNotTouch 1
  incr number
}
global_connect

set spare_cells [expr {$number * [llength [dict keys $masters]]}]
utl::info FLW 913 [format "%d spare groups of %d cells (flops %s), %d of them in regions, at a pitch of %.1f x %.1f um over %.0f um2 of rows" \
  $number [dict size $masters] $flop_master $in_regions [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $row_area]
lassign [spare_reach $block] reach reach_cell
utl::info FLW 914 [format "farthest cell from a spare group: %.1f um (%s)" $reach $reach_cell]
