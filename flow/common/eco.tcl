# Timing ECO on sign-off's parasitics
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# sign-off's parasitics, one file for each corner, before the constraints as
# well, since port delays count from the mean clock arrival on these wires
proc read_parasitics {} {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}
set_propagated_clock [all_clocks]
read_parasitics
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics

# The register at each clock's mean arrival is the origin of the port
# budgets, so its clock path keeps its cells: a faster buffer there moved every
# input's hold by 4 ps.
set ::held [dict create]
proc hold_clock_path {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "" && $iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    dict set ::held [$inst getName] 1
    set iterm ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "CLOCK"} {
        set iterm $input
        break
      }
    }
  }
}
if {[llength [info procs ::at_mean_arrival]]} {
  foreach clock [all_clocks] {
    set origin [at_mean_arrival [get_name $clock]]
    set index [lsearch -exact $origin -reference_pin]
    if {$index >= 0} {
      hold_clock_path [lindex $origin [expr {$index + 1}]]
    }
  }
}
utl::info FLW 968 "[dict size $::held] cells on the clock paths of the port budgets' origins kept"

# After a functional ECO the clock tree stays as released, every cell of it.
if {[env_var_exists_and_non_empty ECO_KEEP_CLOCK_TREE]} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      dict set ::held [[$driver getInst] getName] 1
    }
  }
  utl::info FLW 972 "clock tree kept: [dict size $::held] cells held"
}

set block [ord::get_db_block]
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
# A lockup latch that borrows reads 0 ps of setup slack however fast its
# input, and the time it lends is charged to the path that leaves it. Setup is
# therefore judged on the other endpoints, so that a round can still gain once
# only the latches stand at 0 ps.
set ::latch_masters {DLLx* DHLx*}
proc latch_endpoint {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "" || $inst eq "NULL"} {
    return 0
  }
  set name [[$inst getMaster] getName]
  foreach pattern $::latch_masters {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc worst_setup {} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
      -endpoint_path_count 1 -sort_by_slack] {
    if {![latch_endpoint [$path_end pin]]} {
      return [sta::time_sta_ui [$path_end slack]]
    }
  }
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

proc slacks {} {
  list [worst_setup] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
lassign [slacks] setup hold
utl::info FLW 960 [format "before the ECO: setup %.1f ps (latches aside), hold %.1f ps, on sign-off's parasitics" $setup $hold]

# SLVT twin of a cell, where it has the same footprint and may be used
# Footprint twins move no cell and no wire, so sign-off's parasitics still hold.
set ::dont_use_patterns $::env(DONT_USE_CELLS)
proc fast_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  return [same_footprint $master ${base}_ASAP7_75t_SL]
}

proc same_footprint {master name} {
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  # Scan flops and clock gates are barred from synthesis and repair only
  # because the flow puts them in itself, so their flavours may be swapped here.
  if {![string match SDF* [$twin getName]] && ![string match ICG* [$twin getName]]} {
    foreach pattern $::dont_use_patterns {
      if {[string match $pattern [$twin getName]]} {
        return ""
      }
    }
  }
  return $twin
}

# worst hold slack through a cell's outputs
set ::hold_guard 4.0
set ::clock_slew_aim 250.0
proc hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Clock buffers whose loads see a slew near the limit take their SLVT twin,
# for the stronger edge. Long gated branches routed round the crowded bands
# came within 1 ps of the limit.
set slew_swaps 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[$inst isDoNotTouch] || ![[$inst getMaster] isCore] || [dict exists $::held [$inst getName]]} continue
  set worst 0.0
  set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
  if {$sta_net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $::clock_slew_aim} {
    set twin [fast_twin [$inst getMaster]]
    if {$twin ne ""} {
      $inst swapMaster $twin
      incr slew_swaps
    }
  }
}
utl::info FLW 966 "$slew_swaps clock drivers swapped to SLVT for slew"
lassign [slacks] setup hold

# Setup rounds, launch clock included. A faster cell can bring a hold path
# under its margin, so the round's swaps on failing hold paths are taken back.
proc revert_on_hold_paths {swaps floor} {
  set swapped [dict create]
  foreach {inst master} $swaps {
    dict set swapped [$inst getName] $master
  }
  set reverted {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $floor \
      -group_path_count 1000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set name [$inst getName]
      if {![dict exists $swapped $name] || [dict exists $::held $name]} continue
      $inst swapMaster [dict get $swapped $name]
      dict set ::held $name 1
      lappend reverted $name
    }
  }
  set kept {}
  foreach {inst master} $swaps {
    if {[$inst getName] ni $reverted} {
      lappend kept $inst $master
    }
  }
  return $kept
}

# A swap moves the slew on neighbouring hold paths by hundredths of a ps, so a
# round may leave hold that much under its floor.
set swapped 0
set hold_floor [expr {min($hold, $hold_margin)}]
set hold_noise 0.1
for {set round 1} {$round <= 8 && $setup < $setup_margin} {incr round} {
  set swaps {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 2000 -endpoint_path_count 1] {
    if {[latch_endpoint [$path_end pin]]} continue
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} continue
      if {[dict exists $::held [$inst getName]]} continue
      set master [$inst getMaster]
      if {![$master isCore]} continue
      set twin [fast_twin $master]
      if {$twin eq ""} continue
      # A cell that also sits on a path near its hold limit keeps its flavour.
      if {[hold_slack $inst] < $hold_margin + $::hold_guard} continue
      lappend swaps $inst $master
      $inst swapMaster $twin
    }
  }
  if {![llength $swaps]} break
  lassign [slacks] new_setup new_hold
  for {set pass 1} {$pass <= 4 && $new_hold < $hold_floor} {incr pass} {
    set before [llength $swaps]
    set swaps [revert_on_hold_paths $swaps $hold_floor]
    if {[llength $swaps] == $before} break
    lassign [slacks] new_setup new_hold
    utl::info FLW 967 [format "round %d: %d swaps taken back for hold; setup %.1f ps, hold %.1f ps" \
      $round [expr {($before - [llength $swaps]) / 2}] $new_setup $new_hold]
  }
  if {$new_setup > $setup && $new_hold >= $hold_floor - $hold_noise} {
    set setup $new_setup
    set hold $new_hold
    incr swapped [expr {[llength $swaps] / 2}]
    utl::info FLW 961 [format "round %d kept: %d cells swapped; setup %.1f ps, hold %.1f ps" \
      $round [expr {[llength $swaps] / 2}] $setup $hold]
  } else {
    foreach {inst master} $swaps {
      $inst swapMaster $master
    }
    utl::info FLW 961 [format "round %d undone: setup %.1f ps, hold %.1f ps" $round $new_setup $new_hold]
    break
  }
}
# Capture clocks last, on slower leaf buffers. The same leaf also launches
# paths, so a swap is kept only where setup and hold do not get worse.
proc slow_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [$master getName] -> base vt]} {
    return ""
  }
  return [same_footprint $master ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
}

proc leaf_driver {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "" || $inst eq "NULL"} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      return [$driver getInst]
    }
  }
  return ""
}

# total_negative_slack gives user units already
proc total_setup {} {
  total_negative_slack -max
}

set leaves {}
foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
    -group_path_count 200 -endpoint_path_count 1] {
  if {[latch_endpoint [$path_end pin]]} continue
  set leaf [leaf_driver [$path_end pin]]
  if {$leaf eq "" || $leaf in $leaves} continue
  lappend leaves $leaf
}
set total [total_setup]
set delayed 0
foreach leaf $leaves {
  if {[dict exists $::held [$leaf getName]] || [$leaf isDoNotTouch]} continue
  set master [$leaf getMaster]
  set twin [slow_twin $master]
  if {$twin eq ""} continue
  $leaf swapMaster $twin
  lassign [slacks] new_setup new_hold
  set new_total [total_setup]
  if {$new_setup >= $setup && $new_total > $total && $new_hold >= $hold_floor} {
    set setup $new_setup
    set hold $new_hold
    set total $new_total
    incr delayed
  } else {
    $leaf swapMaster $master
  }
}
utl::info FLW 969 [format "%d of %d capture leaves clocked later; setup %.1f ps, total %.1f ps, hold %.1f ps" \
  $delayed [llength $leaves] $setup $total $hold]

# Hold last, on an earlier capture clock. That costs the same registers setup,
# so each clock swap comes with SLVT twins on the paths that then fail setup.
proc clock_path_cells {pin} {
  set cells {}
  set inst [leaf_driver $pin]
  while {$inst ne "" && $inst ne "NULL" && [llength $cells] < 6} {
    lappend cells $inst
    set next ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        set next [$driver getInst]
      }
    }
    set inst $next
  }
  return $cells
}

# SLVT twins for the cells of the worst path to each endpoint under the setup
# margin, leaving out latches' inputs and cells near their hold margin
proc swap_setup_paths {margin hold_margin} {
  set swaps {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
      -group_path_count 200 -endpoint_path_count 1] {
    if {[latch_endpoint [$path_end pin]]} continue
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} continue
      if {[dict exists $::held [$inst getName]]} continue
      set master [$inst getMaster]
      if {![$master isCore]} continue
      set twin [fast_twin $master]
      if {$twin eq ""} continue
      if {[hold_slack $inst] < $hold_margin + $::hold_guard} continue
      lappend swaps $inst $master
      $inst swapMaster $twin
    }
  }
  return $swaps
}

lassign [slacks] setup hold
set setup_floor [expr {min($setup, $setup_margin)}]
set earlier 0
set path_swaps 0
# Endpoints go by name, since a swap makes the path objects stale.
set hold_ends {}
foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [$path_end pin]]
}
foreach end_name $hold_ends {
  set end_pin [get_pins $end_name]
  set end_slack [get_property $end_pin slack_min]
  if {$end_slack >= $hold_margin} continue
  foreach cell [clock_path_cells $end_pin] {
    if {[dict exists $::held [$cell getName]] || [$cell isDoNotTouch]} continue
    set master [$cell getMaster]
    set twin [fast_twin $master]
    if {$twin eq ""} continue
    $cell swapMaster $twin
    set swaps [swap_setup_paths $setup_margin $hold_margin]
    lassign [slacks] new_setup new_hold
    for {set pass 1} {$pass <= 4 && $new_hold < $hold} {incr pass} {
      set before [llength $swaps]
      set swaps [revert_on_hold_paths $swaps $hold]
      if {[llength $swaps] == $before} break
      lassign [slacks] new_setup new_hold
    }
    set new_slack [get_property $end_pin slack_min]
    if {$new_slack > $end_slack && $new_hold >= $hold && $new_setup >= $setup_floor} {
      set setup $new_setup
      set hold $new_hold
      set end_slack $new_slack
      incr earlier
      incr path_swaps [expr {[llength $swaps] / 2}]
      if {$end_slack >= $hold_margin} break
    } else {
      foreach {inst old} $swaps {
        $inst swapMaster $old
      }
      $cell swapMaster $master
    }
  }
}
incr swapped $path_swaps
utl::info FLW 970 [format "%d clock cells of %d hold endpoints clocked earlier, with %d cells on setup paths; setup %.1f ps, hold %.1f ps" \
  $earlier [llength $hold_ends] $path_swaps $setup $hold]

# Leakage last, back to LVT above ECO_LEAKAGE_FLOOR (ps). Registers keep their
# flavour, since their clock pins move the mean of the port budgets.
proc lvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} {
    return ""
  }
  return [same_footprint $master ${base}_ASAP7_75t_L]
}

proc cell_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || (![$iterm isInputSignal] && ![$iterm isOutputSignal])} continue
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells between a port and its register keep their flavour too: this session
# counts the port budgets from one register for both corners, where sign-off
# takes each corner's own, and on an output path the two readings differed by
# more than the floor.
proc port_path_cells {} {
  set cells {}
  foreach path_end [concat \
      [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1] \
      [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 5000 -endpoint_path_count 1]] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  return $cells
}

if {[env_var_exists_and_non_empty ECO_LEAKAGE_FLOOR]} {
  set floor $::env(ECO_LEAKAGE_FLOOR)
  set port_cells [port_path_cells]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isDoNotTouch] || [dict exists $::held [$inst getName]]} continue
    if {[dict exists $port_cells [get_full_name [sta::db_to_sta_inst $inst]]]} continue
    set twin [lvt_twin $master]
    if {$twin eq ""} continue
    set outputs 0
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
      if {[$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$outputs || $clock} continue
    set slack [cell_setup_slack $inst]
    if {$slack >= $floor} {
      lappend candidates [list $slack $inst $master $twin]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  set recovered 0
  set batch 500
  for {set first 0} {$first < [llength $candidates]} {incr first $batch} {
    set part [lrange $candidates $first [expr {$first + $batch - 1}]]
    foreach candidate $part {
      [lindex $candidate 1] swapMaster [lindex $candidate 3]
    }
    foreach candidate $part {
      lassign $candidate slack inst master twin
      if {[cell_setup_slack $inst] < $floor} {
        $inst swapMaster $master
      } else {
        incr recovered
      }
    }
  }
  lassign [slacks] setup hold
  utl::info FLW 971 [format "%d of %d SLVT cells with %.1f ps of setup slack or more back to LVT, %d cells on port paths left out; setup %.1f ps, hold %.1f ps" \
    $recovered [llength $candidates] $floor [dict size $port_cells] $setup $hold]
}

# Input ports last. Sign-off times each corner in a session of its own, and
# counts the port budgets from the register nearest that corner's mean clock
# arrival; this session counts them from one register for both corners. A port
# path's slack is therefore read here with the offset of that register from
# each corner's mean: hold at the fast corner, setup at the slow one. A port
# path whose hold so read stands under ECO_PORT_HOLD_MARGIN (ps) takes slower
# twins on its data cells, one cell at a time from the register back, while
# its setup so read stays at or above the setup margin. A twin has the cell's
# footprint, so no wire moves. On run r20's layout the offsets came to 0.2 ps,
# and sign-off read the worst port path's hold 0.7 ps under this session's
# figure: the margin stands 1 ps over the aim of 5 ps.
proc clock_arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  set head "([get_name [lindex [all_clocks] 0]] ^) r "
  foreach line [split $text "\n"] {
    if {[regexp {\(clk \^\) r\s+([-0-9.e]+):([-0-9.e]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no arrival of clk at [get_full_name $pin] in corner $corner"
}

proc data_path_cells {path_end} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "" || $inst eq "NULL" || $inst in $cells} continue
    if {[$inst isDoNotTouch] || [dict exists $::held [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} $name]} continue
    lappend cells $inst
  }
  return [lreverse $cells]
}

if {[env_var_exists_and_non_empty ECO_PORT_HOLD_MARGIN]} {
  set port_margin $::env(ECO_PORT_HOLD_MARGIN)
  # A port path may give its setup down to this floor (ps) for hold.
  set port_setup_floor [expr {[env_var_exists_and_non_empty ECO_PORT_SETUP_FLOOR] ? $::env(ECO_PORT_SETUP_FLOOR) : $setup_margin}]
  set origin [at_mean_arrival clk]
  set index [lsearch -exact $origin -reference_pin]
  if {$index < 0} {
    error "the port budgets of clk have no reference pin"
  }
  set origin_pin [lindex $origin [expr {$index + 1}]]
  # times in ps, as the constraints
  set hold_offset [expr {[mean_clock_arrival clk fast] - [clock_arrival_at $origin_pin fast]}]
  set setup_offset [expr {[clock_arrival_at $origin_pin slow] - [mean_clock_arrival clk slow]}]
  utl::info FLW 975 [format "port budgets' origin %s: offset from the mean %.2f ps for hold at the fast corner, %.2f ps for setup at the slow one" \
    [get_full_name $origin_pin] $hold_offset $setup_offset]
  lassign [slacks] setup hold
  set port_ends {}
  foreach path_end [find_timing_paths -from [all_inputs] -path_delay min \
      -slack_max [expr {$port_margin - $hold_offset}] -group_path_count 1000 -endpoint_path_count 1] {
    lappend port_ends [get_full_name [$path_end pin]]
  }
  set slowed 0
  set mended 0
  foreach end_name $port_ends {
    set end_pin [get_pins $end_name]
    set end_slack [expr {[get_property $end_pin slack_min] + $hold_offset}]
    set path_end [lindex [find_timing_paths -from [all_inputs] -to $end_pin -path_delay min] 0]
    foreach cell [data_path_cells $path_end] {
      if {$end_slack >= $port_margin} break
      set master [$cell getMaster]
      set twin [slow_twin $master]
      if {$twin eq ""} continue
      $cell swapMaster $twin
      lassign [slacks] new_setup new_hold
      set new_slack [expr {[get_property $end_pin slack_min] + $hold_offset}]
      set end_setup [expr {[get_property $end_pin slack_max] + $setup_offset}]
      if {$new_slack > $end_slack && $end_setup >= $port_setup_floor && $new_setup >= $setup \
          && $new_hold >= $hold - $hold_noise} {
        set end_slack $new_slack
        set setup $new_setup
        set hold $new_hold
        incr slowed
      } else {
        $cell swapMaster $master
      }
    }
    if {$end_slack >= $port_margin} {
      incr mended
    }
    utl::info FLW 973 [format "%s: hold %.1f ps, setup %.1f ps, as sign-off counts the budgets" \
      $end_name $end_slack [expr {[get_property $end_pin slack_max] + $setup_offset}]]
  }
  utl::info FLW 974 [format "%d of %d input port paths under %.1f ps of hold raised to it, %d cells slowed; setup %.1f ps, hold %.1f ps" \
    $mended [llength $port_ends] $port_margin $slowed $setup $hold]
}

lassign [slacks] setup hold
utl::info FLW 962 [format "after the ECO: %d cells swapped; setup %.1f ps past the latches (margin %.1f), hold %.1f ps (margin %.1f)" \
  $swapped $setup $setup_margin $hold $hold_margin]

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
