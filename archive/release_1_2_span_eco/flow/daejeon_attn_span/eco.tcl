# Functional ECO of the released top: edits from eco_plan.py, then placement, clock, scan, repair and routing of the new cells
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set start_time [clock seconds]

# placement of every start cell, to prove that none moved
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
remove_fillers
global_route -start_incremental

# edits
set new_insts {}
set new_flops {}
set touched_nets [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 980 "ECO: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "ECO: no net $name"
  }
  return $net
}

proc eco_disconnect {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_destroy {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  # The flow holds some repair buffers; one that only the old logic read goes too.
  if {[$inst isDoNotTouch]} {
    utl::info FLW 995 "ECO: held cell $name is removed with the logic that it served"
    $inst setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
}

proc eco_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
}

proc eco_inst {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 983 "ECO: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

proc eco_flop {name master_name data output enable domain} {
  set inst [eco_inst $name $master_name]
  [$inst findITerm D] connect [find_net $data]
  [$inst findITerm QN] connect [find_net $output]
  [$inst findITerm SE] connect [find_net $enable]
  touch [find_net $data]
  touch [find_net $enable]
  lappend ::new_flops [list $inst $domain]
}

proc eco_connect {name pin net_name} {
  set net [find_net $net_name]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

source $::env(ECO_EDITS)

# Nets that the edits left without any pin are removed.
set removed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets [$net getName]
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
utl::info FLW 984 "ECO: [llength $new_insts] cells added ([llength $new_flops] flops), $removed_nets empty nets removed"

# Each new cell starts at the middle of the start cells and ports that it
# connects to, and cells that only meet new cells settle between them.
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set positions [dict create]
foreach inst $new_insts {
  set box [$block getCoreArea]
  dict set positions [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 0]
}
for {set round 0} {$round < 30} {incr round} {
  set next [dict create]
  foreach inst $new_insts {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    set fixed 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[[$iterm getMTerm] getName] in {SE SI}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $new_names [$other_inst getName]]} {
          lassign [dict get $positions [$other_inst getName]] x y known
          if {!$known && $round == 0} continue
        } else {
          lassign [pin_center $other] x y
          incr fixed
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
        incr fixed
      }
    }
    if {$count > 0} {
      dict set next [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] 1]
    } else {
      dict set next [$inst getName] [dict get $positions [$inst getName]]
    }
  }
  set positions $next
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only new cells move: every start cell stays locked through placement and repair.
set saved_status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  set status [$inst getPlacementStatus]
  if {$status in {PLACED FIRM}} {
    dict set saved_status [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
}
# The global placer spreads the new cells over the free sites around their
# seeds, routability first, since most of them only meet each other.
global_placement -incremental -skip_io -density $::env(PLACE_DENSITY) -routability_driven -pad_left 1 -pad_right 1
detailed_placement
set displacement 0.0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set displacement [expr {max($displacement, (abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0)}]
}
utl::info FLW 985 [format "ECO: new cells placed, largest move from the seed %.1f um" $displacement]

# New flops take the clock from the nearest leaf of their own clock source.
proc clock_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : "-"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$inst getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "-"
    }
    set net $input
  }
}

set leaves [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match "SDFH*" [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks [pin_center $iterm]
    }
  }
  if {[llength $sinks] == 0} continue
  dict lappend leaves [clock_source $net] [list $net $sinks]
}

proc nearest_leaf {domain x y} {
  set best ""
  set best_distance 1e18
  if {![dict exists $::leaves $domain]} {
    utl::error FLW 986 "ECO: no clock leaf of $domain"
  }
  foreach leaf [dict get $::leaves $domain] {
    lassign $leaf net sinks
    if {[dict exists $::leaf_count [$net getName]] && [dict get $::leaf_count [$net getName]] >= $::env(ECO_LEAF_SINKS)} continue
    foreach sink $sinks {
      lassign $sink sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  return $best
}

# A leaf takes a few new flops at most, so that the arrival of the flops
# already on it hardly moves.
set leaf_count [dict create]
foreach flop $new_flops {
  lassign $flop inst domain
  lassign [pin_center [$inst findITerm CLK]] x y
  set leaf [nearest_leaf $domain $x $y]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  dict incr leaf_count [$leaf getName]
}
utl::info FLW 987 "ECO: [llength $new_flops] flops on [dict size $leaf_count] clock leaves"

# New flops of one source join one chain as a group, between two neighbouring
# flops of that source, ordered so that each hop is short.
proc scan_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "" : $driver}]
}

# New flops join the chains in groups of 32 nearby flops of one clock source,
# each group between two neighbouring start flops of that source.
proc scan_links {domain} {
  set links {}
  foreach leaf [dict get $::leaves $domain] {
    lassign $leaf net sinks
    foreach iterm [$net getITerms] {
      set next [$iterm getInst]
      if {[dict exists $::new_names [$next getName]] || ![string match "SDFH*" [[$next getMaster] getName]]} continue
      set driver [scan_driver [$next findITerm SI]]
      if {$driver eq "" || [[$driver getMTerm] getName] ne "QN"} continue
      set previous [$driver getInst]
      if {[dict exists $::new_names [$previous getName]] || ![string match "SDFH*" [[$previous getMaster] getName]]} continue
      if {[clock_source [[$previous findITerm CLK] getNet]] ne $domain} continue
      lappend links [list $previous $next {*}[pin_center $iterm]]
    }
  }
  return $links
}

set by_domain [dict create]
foreach flop $new_flops {
  lassign $flop inst domain
  dict lappend by_domain $domain $inst
}
set group_size 32
dict for {domain members} $by_domain {
  set links [scan_links $domain]
  set used [dict create]

  # rows of the die in turn, alternating direction, then cut into groups
  set placed {}
  foreach inst $members {
    lassign [pin_center [$inst findITerm CLK]] x y
    lappend placed [list $inst [expr {$y / 20000}] $x]
  }
  set placed [lsort -integer -index 2 $placed]
  set placed [lsort -integer -index 1 $placed]
  set ordered {}
  foreach entry $placed {
    lappend ordered [lindex $entry 0]
  }

  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $group {
      lassign [pin_center [$inst findITerm CLK]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]

    set best ""
    set best_distance 1e18
    foreach link $links {
      lassign $link previous next x y
      if {[dict exists $used [$next getName]] || [dict exists $used [$previous getName]]} continue
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $link
      }
    }
    if {$best eq ""} {
      utl::error FLW 988 "ECO: no free scan link of $domain for the new flops"
    }
    lassign $best previous next
    dict set used [$previous getName] 1
    dict set used [$next getName] 1

    # nearest-neighbour order from the flop before the link
    set order {}
    set left $group
    lassign [pin_center [$previous findITerm CLK]] x y
    while {[llength $left]} {
      set pick 0
      set pick_distance 1e18
      for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [pin_center [[lindex $left $index] findITerm CLK]] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $pick_distance} {
          set pick_distance $distance
          set pick $index
        }
      }
      set inst [lindex $left $pick]
      lappend order $inst
      set left [lreplace $left $pick $pick]
      lassign [pin_center [$inst findITerm CLK]] x y
    }

    set chain_net [[$next findITerm SI] getNet]
    touch $chain_net
    [$next findITerm SI] disconnect
    foreach inst $order {
      [$inst findITerm SI] connect $chain_net
      set chain_net [[$inst findITerm QN] getNet]
      touch $chain_net
    }
    [$next findITerm SI] connect $chain_net
    utl::info FLW 989 "ECO: [llength $order] flops of $domain join a chain between [$previous getName] and [$next getName]"
  }
}

# Timing repair of the new logic alone, on placement estimates: every start
# cell and every net that the ECO left alone is held.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend held_insts [sta::db_to_sta_inst $inst]
  }
}
set_dont_touch $held_insts
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
  lappend held_nets [sta::db_to_sta_net $net]
}
set_dont_touch $held_nets
set before [llength [$block getInsts]]
repair_design
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent 100 -max_utilization 100
unset_dont_touch $held_insts
unset_dont_touch $held_nets
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    dict set new_names [$inst getName] 1
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
utl::info FLW 990 "ECO: repair added [expr {[llength [$block getInsts]] - $before}] cells"

detailed_placement
dict for {name status} $saved_status {
  [$block findInst $name] setPlacementStatus $status
}
check_placement

# No start cell may have moved.
set moved 0
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {$now ne $place} {
    incr moved
    utl::warn FLW 994 "ECO: $name was $place, now $now"
  }
}
if {$moved} {
  utl::error FLW 991 "ECO: $moved start cells moved or changed"
}

# Route the nets whose pins changed.
set rerouted 0
dict for {name one} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 992 "ECO: $rerouted nets to route"
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# A second repair on the extracted wires, since the placement estimate missed
# hold on new scan hops, then the changed nets are routed again.
global_route -start_incremental
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    lappend held_insts [sta::db_to_sta_inst $inst]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched_nets [$net getName]]} continue
  lappend held_nets [sta::db_to_sta_net $net]
}
set_dont_touch $held_insts
set_dont_touch $held_nets
dict for {name status} $saved_status {
  [$block findInst $name] setPlacementStatus LOCKED
}
set before [llength [$block getInsts]]
repair_timing -setup -hold -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -max_buffer_percent 100 -max_utilization 100
unset_dont_touch $held_insts
unset_dont_touch $held_nets
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
    dict set new_names [$inst getName] 1
    lappend new_insts $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
utl::info FLW 996 "ECO: repair on the extracted wires added [expr {[llength [$block getInsts]] - $before}] cells"
detailed_placement
dict for {name status} $saved_status {
  [$block findInst $name] setPlacementStatus $status
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc_2.rpt -verbose 1

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set minutes [expr {([clock seconds] - $start_time) / 60.0}]
utl::info FLW 993 [format "ECO done in %.1f minutes: %d cells added, %d nets rerouted" $minutes [llength $new_insts] $rerouted]
file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
