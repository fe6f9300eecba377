# Flat timing of the top on the blocks' own netlists and parasitics
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
set block_name $::env(BLOCK)
read_corner_libraries [string toupper $::env(CORNER)] $::env(MACRO_LIBS)
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set blocks [get_cells -filter "ref_name == $block_name" *]
record config $::env(CONFIG)
record mode $::env(MODE)
record corner $::env(CORNER)
record blocks [llength $blocks]
record top_stage $::env(TOP_STAGE)
record block_stage $::env(BLOCK_STAGE)
record top_parasitics $::env(TOP_PARASITICS)

# parasitics before and after the constraints
# The SDC places the port delays at the registers' mean clock arrival, which
# needs the wires, and a set_load read after the SPEF is timed wrongly until
# the SPEF is read again.
proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach block $::blocks {
    read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
  }
}
read_parasitics
set ::clock_tree_built $::env(TREE_BUILT)
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
read_parasitics
record clk_period [format %.2f [get_property [get_clocks clk] period]]

# A placed top has no clock tree, so its clocks stay ideal, the blocks' trees too.
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
  record clocks propagated
} else {
  record clocks ideal
}

# loaded nets without parasitics; tie cells drive constants, which are not timed
set unannotated {}
set listed 0
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> drivers]} {
  set drivers none
}
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr listed
  set pin [get_pins $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 0} continue
  if {[string match TIE* [get_property [get_property $pin instance] ref_name]]} continue
  lappend unannotated [get_full_name $net]
}
record unannotated_drivers $drivers
record unannotated_listed $listed
record unannotated_nets [llength $unannotated]
foreach net [lrange $unannotated 0 9] {
  detail "no parasitics: $net"
}

# slack and its total
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    record ${check}_wns none
    continue
  }
  record ${check}_wns [format %.2f [get_property [lindex $paths 0] slack]]
  record ${check}_tns [format %.2f [total_negative_slack -$delay]]
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] 0 4] {
    detail "$check [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# paths across a block's edge, into and out of the blocks
set edge_pins [get_pins -of_objects $blocks]
set edge_count [expr {$::env(EDGE_PATHS)}]
foreach {direction pins} [list in [get_pins $edge_pins -filter "direction == input"] out [get_pins $edge_pins -filter "direction == output"]] {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count $edge_count -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      record edge_${direction}_${check}_wns none
      continue
    }
    record edge_${direction}_${check}_wns [format %.2f [get_property [lindex $paths 0] slack]]
    foreach path [lrange $paths 0 [expr {$edge_count - 1}]] {
      detail "$direction $check [format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
