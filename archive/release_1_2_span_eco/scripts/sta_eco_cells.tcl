# Setup slack at SS through every cell that a functional ECO added, on sign-off's parasitics
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
read_corner_libraries SS $::env(MACRO_LIBS)
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# cells of the start layout, from its DEF
set start [dict create]
set def [open $::env(START_DEF)]
set in_components 0
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master]} {
    dict set start [string map {\\ {}} $name] 1
  }
}
close $def
record start_cells [dict size $start]

proc read_parasitics {} {
  read_spef $::env(SPEF)
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics

# added cells with signal pins; fill and taps have none
set added 0
set worst 1e9
set worst_pin ""
set below 0
set pins_seen 0
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {[dict exists $start $name]} continue
  set pins {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {CLK GCLK}} continue
    lappend pins $pin
  }
  if {![llength $pins]} continue
  incr added
  set cell_worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    incr pins_seen
    set cell_worst [expr {min($cell_worst, $slack)}]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  if {$cell_worst < $::env(MIN_SLACK_PS)} {
    incr below
    if {$below <= 20} {
      detail [format "%s %.1f ps" $name $cell_worst]
    }
  }
}
# worst setup endpoint past the lockup latches, which borrow and read 0 ps
set past ""
foreach path_end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
  set end_name [get_full_name [$path_end pin]]
  if {[string match *lockup* $end_name]} continue
  set past [list [expr {[$path_end slack] * 1e12}] $end_name]
  break
}
if {$past ne ""} {
  record past_latches_slack_ps [format %.2f [lindex $past 0]]
  record past_latches_endpoint [lindex $past 1]
}

record added_cells $added
record timed_pins $pins_seen
record cells_below $below
record min_slack_ps $::env(MIN_SLACK_PS)
record worst_slack_ps [format %.2f $worst]
record worst_pin $worst_pin
if {$worst_pin ne ""} {
  report_checks -path_delay max -through [get_pins $worst_pin] -format full_clock_expanded -digits 1 > $::env(REPORT).path
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
