# CI checks of a level's last saved stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(FLOW_CHECK_STAGE)
set report [open $::env(FLOW_CHECK_REPORT) w]

proc record {key value} {
  puts $::report "$key $value"
}

proc detail {text} {
  puts $::report "  $text"
}

# queries that match nothing while the constraints are read
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::flow_check_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::flow_check_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set routed [expr {[string match 5_* $stage] || [string match 6_* $stage]}]
set tree_built [expr {$routed || [string match 4_* $stage]}]
set ::clock_tree_built $tree_built
load_design $stage.odb $stage.sdc
set ::unmatched {}
read_sdc $::env(LEVEL_SDC_FILE)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::flow_check_$query $query
}
record unmatched_constraints [llength $::unmatched]
foreach entry $::unmatched {
  detail $entry
}

# parasitics: extracted on a routed layout, one read for each corner
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/6_final.spef
if {$routed && [file exists $spef]} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $spef
  }
  record parasitics extracted
} elseif {$routed} {
  estimate_parasitics -global_routing
  record parasitics global_route
} else {
  estimate_parasitics -placement
  record parasitics placement
}

# unconstrained endpoints, unclocked registers, loops
set setup_file $::env(FLOW_CHECK_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_file
set handle [open $setup_file]
set text [read $handle]
close $handle

# Spare flops keep their clock pins tied low until an ECO takes them, so they
# leave the timer's list of unclocked pins, and a warning with no other pin
# goes too.
set blocks {}
foreach line [split $text "\n"] {
  if {[string trim $line] eq ""} continue
  if {[string match " *" $line] && [llength $blocks]} {
    lset blocks end end+1 $line
  } else {
    lappend blocks [list $line]
  }
}
set lines {}
set tied_spare_clocks 0
foreach block $blocks {
  set pins [lrange $block 1 end]
  if {[string match "*unclocked register*" [lindex $block 0]]} {
    set pins [lsearch -all -inline -not -regexp $pins {^\s*spare_\d+_flop\d+/CLK$}]
    incr tied_spare_clocks [expr {[llength $block] - 1 - [llength $pins]}]
    if {![llength $pins]} continue
  }
  lappend lines [lindex $block 0] {*}$pins
}
record timing_setup_findings [llength $lines]
record tied_spare_clocks $tied_spare_clocks
foreach line [lrange $lines 0 20] {
  detail $line
}

# slack and failing endpoints at each corner
# CI holds every failing endpoint to the paths of its pending row, so all are
# counted and the worst are listed up to the cap. An endpoint in two path
# groups counts once, at its worst path.
set failing_cap 1000
set path_limit [expr {max(1, [sta::endpoint_count])}]
foreach corner [sta::corners] {
  set name [$corner name]
  foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $name -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [sta::time_sta_ui [[lindex $paths 0] slack]] : "none"}]
    record ${kind}_slack_$name $slack

    set violations [find_timing_paths -path_delay $delay -corner $name -slack_max -0.000001 \
      -group_path_count $path_limit -endpoint_path_count 1 -sort_by_slack]
    set failing [dict create]
    foreach path $violations {
      set endpoint [get_full_name [$path pin]]
      if {![dict exists $failing $endpoint]} {
        dict set failing $endpoint $path
      }
    }
    record ${kind}_failing_endpoints_$name [dict size $failing]
    set listed 0
    dict for {endpoint path} $failing {
      if {[incr listed] > $failing_cap} break
      detail "$name $kind [get_full_name [$path startpoint]] -> $endpoint [format %.2f [sta::time_sta_ui [$path slack]]]"
    }
  }
}
record setup_tns [sta::time_sta_ui [sta::total_negative_slack -max]]

# supplies of every instance
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {[incr open_supplies] <= 10} {
        detail "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
record unconnected_supplies $open_supplies

# macros: placed and fixed, inside the core, upright or mirrored, apart
set core [$block getCoreArea]
set macros {}
set bad_macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend problems "orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  if {[llength $problems]} {
    incr bad_macros
    detail "[$inst getName]: [join $problems {, }]"
  }
  lappend macros $inst
}
record macros [llength $macros]
record illegal_macros $bad_macros

# standard cells legal
set placement_file $::env(FLOW_CHECK_REPORT).placement
record illegal_placement [catch {check_placement -verbose -report_file_name $placement_file}]

# routing
if {$routed} {
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      if {[incr open_nets] <= 10} {
        detail "[$net getName] has no wire"
      }
    }
  }
  record unrouted_nets $open_nets
  record drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}

# size
set area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
}
record cells $cells
record cell_area_um2 [format %.0f $area]

# spare groups: complete, outputs open, and near every cell
source $::env(COMMON_DIR)/spares.tcl
set spare_count 0
set incomplete 0
set loaded 0
set group_size [expr {[llength $::spare_mix] / 3}]
set groups [spare_groups $block]
dict for {group members} $groups {
  incr spare_count [dict size $members]
  if {[dict size $members] != $group_size} {
    incr incomplete
    detail "spare group $group has [dict size $members] cells"
  }
  dict for {role inst} $members {
    if {$role eq "tie"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loaded
        detail "[$inst getName]/[[$iterm getMTerm] getName] drives [[$iterm getNet] getName]"
      }
    }
  }
}
record spare_groups [dict size $groups]
record spare_cells $spare_count
record spare_incomplete_groups $incomplete
record spare_loaded_outputs $loaded
lassign [spare_reach $block] reach reach_cell
record spare_reach_um [format %.1f $reach]
detail "farthest cell from a spare group: $reach_cell"
record stage $stage
close $report
