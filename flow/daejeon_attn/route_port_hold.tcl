# Hold on the stream input paths, padded at their setup's cost
# The repair above keeps setup at 667 ps, and where a stream input's window
# between setup at SS and hold at FF is too narrow for both, it leaves hold
# short. Both grades need hold, and only the 1.5 GHz grade needs that setup,
# so these paths alone are padded here. Every path that starts at a register
# or a macro is out of this repair, and the exceptions go again after it.
# The pad aims at 3 ps on the router's extraction. A pad buffer adds about
# 10 ps at FF, so the paths land up to that much above the aim, and the
# timing ECO lifts any port path that sign-off's parasitics read under its
# margin with slower twins where setup has room (run record r23).
set port_hold_margin 3.0

# The stream input paths take SLVT cells ahead of the pad, the registers and
# the repeaters and hold buffers in front of them. Their window between setup
# at SS and hold at FF shrinks by each cell's delay at SS less its delay at
# FF: an RVT register needs 20 to 30 ps more setup time at SS for 3 ps less
# hold time at FF, and an RVT BUFx2 on a long wire is 2.6 times slower at SS.
source $::env(LEVEL_DIR)/port_registers.tcl
set block [ord::get_db_block]

proc fast_data_twin {inst} {
  set master [$inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base]} {
    return 0
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return 0
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $twin
  $inst setDoNotTouch $kept
  return 1
}

set swapped 0
set repeaters 0
set path_repeaters {}
dict for {name direction} [stream_port_registers $block] {
  if {$direction ne "input"} continue
  set inst [$block findInst $name]
  incr swapped [fast_data_twin $inst]
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while {$driver ne "NULL" && [port_is_repeater [$driver getInst]]} {
    incr repeaters [fast_data_twin [$driver getInst]]
    lappend path_repeaters [$driver getInst]
    set driver [[[port_signal_iterm [$driver getInst] INPUT] getNet] getFirstOutput]
  }
}
utl::info FLW 988 "$swapped stream input registers and $repeaters cells in front of them to SLVT"
extract_parasitics -ext_model_file $::env(RCX_RULES)

set internal_starts [concat [all_registers] [get_cells -quiet -filter "is_macro == true" *]]
set_false_path -hold -from $internal_starts
utl::info FLW 987 [format "stream port hold before the pad: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The pad takes SLVT buffers alone, whose delay at SS is about 1.9 times
# their delay at FF, against 2.2 for RVT.
set slow_buffers [get_lib_cells -quiet {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
set_dont_use $slow_buffers
set placed [begin_route_edit]

# A small repeater that drives a long wire on these paths is slew-bound, and
# 2.6 times slower at SS than at FF. It takes a stronger buffer, placed again
# beside its spot.
set strong_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL]
set wire_limit [expr {20.0 * [$block getDbUnitsPerMicron]}]
set upsized 0
foreach repeater [lsort -unique $path_repeaters] {
  if {![regexp {^BUFx[23]_} [[$repeater getMaster] getName]]} continue
  set net [[port_signal_iterm $repeater OUTPUT] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span < $wire_limit} continue
  set kept [$repeater isDoNotTouch]
  $repeater setDoNotTouch 0
  $repeater swapMaster $strong_buffer
  $repeater setDoNotTouch $kept
  $repeater setPlacementStatus PLACED
  incr upsized
}
utl::info FLW 988 "$upsized repeaters on a wire of 20 um or more to [$strong_buffer getName]"

repair_timing -hold -hold_margin $port_hold_margin -allow_setup_violations
end_route_edit $placed $::env(REPORTS_DIR)/5_route_port_hold_drc.rpt
unset_dont_use $slow_buffers
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::info FLW 987 [format "stream port hold after the pad: %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
unset_path_exceptions -hold -from $internal_starts
