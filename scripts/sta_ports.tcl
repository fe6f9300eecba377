# Worst slack of each register-file port of the tile, on its saved stage
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
read_corner_libraries [string toupper $::env(CORNER)] $::env(MACRO_LIBS)
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
record corner $::env(CORNER)
record mode $::env(MODE)
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
  record clocks propagated
} else {
  record clocks ideal
}

# Port sources and ends by netlist name, after the RTL's hierarchy. A write
# port ends at the store rows and their gates, a read port at its read
# register and gate.
set ports {
  wr_load   {^u_ctrl\.wr_load_}                                        {^ROW(query_row\[|u_query_gate\.)}
  wr_update {^u_ctrl\.wr_update_|^g_column\[[0-9]+\]\.u_update_lane\.} {^ROW(output_row\[|u_output_gate\.)}
  rd_score  {^u_ctrl\.rd_score_|^ROWquery_row\[}                       {^u_regfile\.(rd_score_data\[|u_score_gate\.)}
  rd_update {^u_ctrl\.rd_update_|^ROWoutput_row\[}                     {^u_regfile\.(rd_update_data\[|u_update_gate\.)}
  rd_drain  {^u_ctrl\.rd_drain_|^ROWoutput_row\[}                      {^u_regfile\.(rd_drain_data\[|u_drain_gate\.)}
}
set ports [string map {ROW {u_regfile\.g_set\[[0-9]+\]\.g_row\[[0-9]+\]\.}} $ports]

set registers [all_registers -cells -edge_triggered]
set gates [get_cells -filter "ref_name =~ ICG*" *]
proc cells_named {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

foreach {port sources ends} $ports {
  set from [cells_named $registers $sources]
  set to {}
  foreach cell [cells_named $registers $ends] {
    lappend to {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  foreach cell [cells_named $gates $ends] {
    lappend to {*}[get_pins -of_objects $cell -filter "lib_pin_name == ENA"]
  }
  record ${port}_sources [llength $from]
  record ${port}_ends [llength $to]
  foreach {check delay} {setup max hold min} {
    if {![llength $from] || ![llength $to]} {
      record ${port}_${check} none
      continue
    }
    set paths [find_timing_paths -from $from -to $to -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      record ${port}_${check} none
      continue
    }
    record ${port}_${check} [format %.2f [get_property [lindex $paths 0] slack]]
    foreach path [lrange $paths 0 2] {
      detail "[format %.2f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
