# Timing ECO on the routed layout, with the parasitics that sign-off extracted
# from it. Cells on paths that miss setup by the level's margin, launch clock
# included, take their SLVT twins of the same footprint, so no cell
# moves, no wire changes and sign-off's parasitics stay those of the layout. A
# cell within 4 ps of its hold margin keeps its flavour. The result is the
# layout's 6_1_fill database in the ECO folder, from which the flow writes the
# final views as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]

# sign-off's parasitics, one file for each corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set block [ord::get_db_block]
set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
proc slacks {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
lassign [slacks] setup hold
utl::info FLW 960 [format "before the ECO: setup %.1f ps, hold %.1f ps, on sign-off's parasitics" $setup $hold]

# SLVT twin of a cell, where it has the same footprint and may be used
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
  # Scan flops are barred from synthesis and repair only because the layout
  # puts them in itself, so their flavours may be swapped here.
  if {![string match SDF* [$twin getName]]} {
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
  if {[$inst isDoNotTouch] || ![[$inst getMaster] isCore]} continue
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

# Rounds swap the cells of the worst path to every failing endpoint. The
# path's pins run from the endpoint back through the launch clock, so a late
# launch register's clock buffers are taken too. A round is kept
# only if setup gains and hold stays at its margin, or where it was, since a
# faster cell loads its drivers more and can slow other paths.
set swapped 0
set hold_floor [expr {min($hold, $hold_margin)}]
for {set round 1} {$round <= 8 && $setup < $setup_margin} {incr round} {
  set swaps {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin \
      -group_path_count 2000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq "" || [$inst isDoNotTouch]} continue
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
  if {$new_setup > $setup && $new_hold >= $hold_floor} {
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
lassign [slacks] setup hold
utl::info FLW 962 [format "after the ECO: %d cells swapped; setup %.1f ps (margin %.1f), hold %.1f ps (margin %.1f)" \
  $swapped $setup $setup_margin $hold $hold_margin]

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
