# Placement regions from register names and their logic cones

# A region takes the named registers and clock gates of its modules and every
# cell whose loads all lead, through logic alone, to those registers. Seeding
# by name alone left most of the RoPE's logic and its clock gates outside, and
# its paths long. Note that global placement keeps every other cell out of a
# region's box, so a region has to hold all that belongs there.
proc region_cells {block patterns} {
  set seeds {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name] && ![[$inst getMaster] isBlock]} {
        dict set seeds $inst 1
        break
      }
    }
  }

  # reach: 1 for a path to a seed, 2 for a path elsewhere (register, macro, port)
  set reach {}
  set members [dict keys $seeds]
  foreach inst [$block getInsts] {
    if {[dict exists $seeds $inst]} continue
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$inst isFixed]} continue
    if {[cone_reach $inst $seeds reach] == 1} {
      lappend members $inst
    }
  }
  return $members
}

proc cone_reach {inst seeds reach_name} {
  upvar 1 $reach_name reach
  if {[dict exists $reach $inst]} {
    return [dict get $reach $inst]
  }
  dict set reach $inst 0
  set found 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      set found [expr {$found | 2}]
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[dict exists $seeds $next]} {
        set found [expr {$found | 1}]
      } elseif {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
        set found [expr {$found | 2}]
      } else {
        set found [expr {$found | [cone_reach $next $seeds reach]}]
      }
      if {$found == 3} break
    }
    if {$found == 3} break
  }
  dict set reach $inst $found
  return $found
}

proc make_region {block name box patterns} {
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign $box left bottom right top
  odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst [region_cells $block $patterns] {
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set room [expr {($right - $left) * ($top - $bottom)}]
  utl::info FLW 935 [format "region %s %.2f to %.2f um: %d cells, %.0f um2 in %.0f um2" \
    $name $left $right [llength [$group getInsts]] $area $room]
}
