# Insertion delay and skew of each clock at one corner
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
read_corner_libraries [string toupper $::env(CORNER)] $::env(MACRO_LIBS)
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built $::env(TREE_BUILT)
read_sdc $::env(SDC)
read_spef $::env(SPEF)
record level [[ord::get_db_block] getName]
record stage $::env(STAGE)
record corner $::env(CORNER)
if {$::env(TREE_BUILT)} {
  set_propagated_clock [all_clocks]
  record clocks propagated
} else {
  record clocks ideal
}

# Groups: registers, clock pins of hardened blocks, SRAM clock pins. Latency is
# midway between the early and the late arrival of the rising edge, as the
# port budgets take it.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macros [$master getName]
    }
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set groups [dict create registers {} blocks {} srams {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    set group registers
    if {$master in $::env(BLOCKS)} {
      set group blocks
    } elseif {$master in $macros} {
      set group srams
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      detail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    dict lappend groups $group [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
  }
  dict for {group pins} $groups {
    set key ${name}_${group}
    record ${key}_pins [llength $pins]
    if {![llength $pins]} continue
    set pins [lsort -real -index 0 $pins]
    set midway [lmap entry $pins {lindex $entry 0}]
    record ${key}_latency_min [format %.2f [lindex $midway 0]]
    record ${key}_latency_mean [format %.2f [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}]]
    record ${key}_latency_max [format %.2f [lindex $midway end]]
    record ${key}_skew [format %.2f [expr {[lindex $midway end] - [lindex $midway 0]}]]
    record ${key}_early_min [format %.2f [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 1}]]]
    record ${key}_late_max [format %.2f [tcl::mathfunc::max {*}[lmap entry $pins {lindex $entry 2}]]]
    detail "earliest [lindex $pins 0 3], latest [lindex $pins end 3]"
  }
}
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
