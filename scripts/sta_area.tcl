# Cell counts by Vt and the areas of a level's saved stage
source [file dirname [info script]]/sta_libraries.tcl
set report [open $::env(REPORT).new w]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {length} {
  expr {double($length) / $::micron}
}
record level [$block getName]
record stage $::env(STAGE)

# Fill and decap cells do not count. Taps count for the area but not among the
# cells whose Vt is shared out. Hardened blocks count by their footprint.
# Spare cells count everywhere, and again on their own.
set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
set cell_area 0.0
set slvt_area 0.0
set sram_area 0.0
set sram_height 0.0
set footprints 0.0
set footprint_count 0
set footprint_size {0 0}
set unknown 0
set taps 0
set tap_area 0.0
set spares 0
set spare_area 0.0
set spare_groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {$name in $::env(BLOCKS)} {
      set footprints [expr {$footprints + $area}]
      incr footprint_count
      set footprint_size [list [um [$master getWidth]] [um [$master getHeight]]]
    } else {
      set sram_area [expr {$sram_area + $area}]
      set sram_height [expr {max($sram_height, [um [$master getHeight]])}]
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} continue
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> vt]} {
    if {[incr unknown] <= 10} {
      detail "no Vt: [$inst getName] ($name)"
    }
    continue
  }
  set vt [dict get {SL SLVT L LVT R RVT SRAM SRAM} $vt]
  dict incr counts $vt
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
    incr spares
    set spare_area [expr {$spare_area + $area}]
    dict set spare_groups $group 1
  }
  if {$vt eq "SLVT"} {
    set slvt_area [expr {$slvt_area + $area}]
  }
}
record cells [tcl::mathop::+ {*}[dict values $counts]]
dict for {vt count} $counts {
  record cells_[string tolower $vt] $count
}
record cells_unknown_vt $unknown
record cell_area_um2 [format %.3f $cell_area]
record cells_spare $spares
record spare_groups [dict size $spare_groups]
record spare_area_um2 [format %.3f $spare_area]
record tap_cells $taps
record tap_area_um2 [format %.3f $tap_area]
record slvt_area_um2 [format %.3f $slvt_area]
record sram_area_um2 [format %.3f $sram_area]
record sram_height_um [format %.3f $sram_height]
record blocks $footprint_count
record block_footprints_um2 [format %.3f $footprints]
record block_width_um [format %.3f [lindex $footprint_size 0]]
record block_height_um [format %.3f [lindex $footprint_size 1]]
set core [$block getCoreArea]
set die [$block getDieArea]
record core_area_um2 [format %.3f [expr {[um [$core dx]] * [um [$core dy]]}]]
record core_width_um [format %.3f [um [$core dx]]]
record core_height_um [format %.3f [um [$core dy]]]
record die_width_um [format %.3f [um [$die dx]]]
record die_height_um [format %.3f [um [$die dy]]]
set site [[lindex [$block getRows] 0] getSite]
record site_width_um [format %.3f [um [$site getWidth]]]
record row_height_um [format %.3f [um [$site getHeight]]]
record end complete
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
