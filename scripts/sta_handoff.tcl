# The top timed from its hand-off views alone
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
set corner [string tolower $::env(CORNER)]
read_corner_libraries $::env(CORNER) $::env(MACRO_LIBS)
read_liberty $::env(BLOCK_HANDOFF)/$::env(BLOCK)_${corner}.lib
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_lef $::env(BLOCK_HANDOFF)/$::env(BLOCK).lef
read_verilog $::env(HANDOFF)/$::env(TOP).v
link_design $::env(TOP)
read_spef $::env(HANDOFF)/$::env(TOP)_${corner}.spef
read_sdc $::env(SDC)
record config $::env(CONFIG)
record corner $corner
record clk_period [format %.2f [get_property [get_clocks clk] period]]

foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    record ${check}_wns none
    continue
  }
  # The path objects do not outlive the next search, so they are read first.
  set lines [lmap path $paths {
    format "%.2f %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }]
  record ${check}_wns [lindex $lines 0 0]
  record ${check}_tns [format %.2f [total_negative_slack -$delay]]
  foreach line $lines {
    detail $line
  }
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
