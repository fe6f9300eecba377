# Worst paths across the tiles' edges, flat or on the tiles' views
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
set block_name $::env(BLOCK)
set views [expr {$::env(BLOCK_LIB) ne ""}]
read_corner_libraries [string toupper $::env(CORNER)] $::env(MACRO_LIBS)
if {$views} {
  read_liberty $::env(BLOCK_LIB)
} else {
  read_verilog $::env(BLOCK_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
set blocks [get_cells -filter "ref_name == $block_name" *]

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  if {!$::views} {
    foreach block $::blocks {
      read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_parasitics
set_propagated_clock [all_clocks]
record model [expr {$views ? "liberty" : "flat"}]
record corner $::env(CORNER)
record blocks [llength $blocks]

# Functional pins and scan pins apart: a scan chain enters and leaves each
# tile through a lockup latch. The clock and scan_en are no data pins.
# A view's input pin ends its path, so views take those pins as ends.
set check [dict get {ss setup ff hold} $::env(CORNER)]
set delay [dict get {setup max hold min} $check]
foreach {group pattern} {functional {^(?!scan_|clk$)} scan {^scan_(in|out)}} {
  set pins {}
  foreach pin [get_pins -of_objects $blocks] {
    if {[regexp $pattern [lindex [split [get_full_name $pin] /] end]]} {
      lappend pins $pin
    }
  }
  set in_pins [get_pins $pins -filter "direction == input"]
  set out_pins [get_pins $pins -filter "direction == output"]
  foreach {direction option pins} [list in [expr {$views ? "-to" : "-through"}] $in_pins out -through $out_pins] {
    set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set key ${group}_${direction}_${check}
    if {![llength $paths]} {
      record $key none
      continue
    }
    record $key [format %.2f [get_property [lindex $paths 0] slack]]
    foreach path [lrange $paths 0 2] {
      detail "[format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
