# Timing ECO on the routed layout, with the parasitics that sign-off extracted
# from it. Setup and hold are repaired with the level's margins. Only the
# cells that the repair adds or resizes move, and only their nets are routed
# again. The result is the layout's 6_1_fill database in the ECO folder, from
# which the flow writes the final views as usual.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Port delays count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# sign-off's parasitics, one file for each corner
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
utl::info FLW 960 [format "before the ECO: setup %.1f ps, hold %.1f ps, on sign-off's parasitics" \
  [sta::time_sta_ui $setup_before] [sta::time_sta_ui $hold_before]]

set block [ord::get_db_block]
set ::eco_masters {}
foreach inst [$block getInsts] {
  dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
}

if {[sta::time_sta_ui $setup_before] < $setup_margin || [sta::time_sta_ui $hold_before] < $hold_margin} {
  # Global routes of the layout as it is, against which the changed nets are
  # routed incrementally.
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route
  global_route -start_incremental

  # Buffers are not removed and gates not cloned, so the change stays local.
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin

  # cells that the repair added or resized
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  utl::info FLW 961 "[llength $changed] cells added or resized by the ECO"

  # Unchanged cells stay where they are while the changed ones are legalised.
  set kept {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }

  # The nets of the changed cells lose their wires and are routed again.
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 962 "[dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 0 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  utl::info FLW 963 [format "after the ECO, by the flow's extraction: setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
} else {
  utl::info FLW 961 "setup and hold meet their margins on sign-off's parasitics; the layout is kept as it is"
}

file mkdir $::env(ECO_RESULTS)
orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
