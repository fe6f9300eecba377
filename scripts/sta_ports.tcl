# Worst slack of each register-file port of the signed-off tile
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
read_corner_libraries [string toupper $::env(CORNER)] {}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
record def_sha256 [lindex [exec sha256sum $::env(DEF)] 0]
record spef $::env(SPEF)

# parasitics before and after the constraints, as in the flat check
set divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
if {$divider ne "/"} {
  error "$::env(SPEF) divides names by $divider"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
record sdc $::env(SDC)
record clk_period [format %.2f [get_property [get_clocks clk] period]]
record corner $::env(CORNER)
record mode $::env(MODE)

# loaded nets without parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $text -> drivers]} {
  error "the annotation report has no count of unannotated drivers"
}
set unannotated 0
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set name [string map {[ \\[ ] \\]} $name]
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } elseif {[set pin [get_pins -quiet $name]] eq ""} {
    error "unannotated driver $name is neither a pin nor a port"
  } elseif {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net eq ""} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  if {[incr unannotated] <= 5} {
    detail "no parasitics: [get_full_name $net]"
  }
}
record unannotated_drivers $drivers
record unannotated_nets $unannotated

# A path belongs to a port when it is captured at the port's own registers:
# the store rows and their row gates for a write port (data and decoded row
# enable), the read register and its gate for a read port (row select, mux and
# store flops behind it). Paths launched at a read register belong to its port
# as well. Store flops launch only into the read muxes.
set row {u_regfile\.g_set\[[0-9]+\]\.g_row\[[0-9]+\]\.}
set ports [list \
  wr_load   "^${row}query_row\\\[" "^${row}u_query_gate\\." {} \
  wr_update "^${row}output_row\\\[" "^${row}u_output_gate\\." {} \
  rd_score  {^u_regfile\.rd_score_data\[} {^u_regfile\.u_score_gate\.} {^u_regfile\.rd_score_data\[} \
  rd_update {^u_regfile\.rd_update_data\[} {^u_regfile\.u_update_gate\.} {^u_regfile\.rd_update_data\[} \
  rd_drain  {^u_regfile\.rd_drain_data\[} {^u_regfile\.u_drain_gate\.} {^u_regfile\.rd_drain_data\[}]

set registers [all_registers -cells -edge_triggered]
set gates [get_cells -filter "ref_name =~ ICG*" *]
proc cells_named {cells pattern} {
  if {$pattern eq ""} {
    return {}
  }
  set found {}
  foreach cell $cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc worst {key paths} {
  if {![llength $paths]} {
    record $key none
    return
  }
  record $key [format %.2f [expr {[get_property [lindex $paths 0] slack] * 1.0}]]
  foreach path [lrange $paths 0 2] {
    detail "[format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
  }
}

# Out of a read register, only functional ends count: data pins, gate enables
# and ports. Its scan-out into the next flop's SI pin is a shift path.
set functional_ends [concat [get_pins -of_objects $registers -filter "lib_pin_name == D"] \
  [get_pins -of_objects $gates -filter "lib_pin_name == ENA"] [all_outputs]]

set check [dict get {ss setup ff hold} $::env(CORNER)]
set delay [dict get {setup max hold min} $check]
foreach {port flops row_gates launches} $ports {
  set flop_cells [cells_named $registers $flops]
  set gate_cells [cells_named $gates $row_gates]
  set to {}
  foreach cell $flop_cells {
    lappend to {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  foreach cell $gate_cells {
    lappend to {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
  set from [cells_named $registers $launches]
  record ${port}_capture_flops [llength $flop_cells]
  record ${port}_capture_gates [llength $gate_cells]
  record ${port}_capture_pins [llength $to]
  record ${port}_launch_flops [llength $from]
  set captured {}
  if {[llength $to]} {
    set captured [find_timing_paths -to $to -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  }
  worst ${port}_${check}_in $captured
  if {[llength $from]} {
    worst ${port}_${check}_out [find_timing_paths -from $from -to $functional_ends -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  }
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
