# Top scan chains stitched again by clock leaf
set block [ord::get_db_block]
set band_height [ord::microns_to_dbu 5.0]

proc serpentine_key {x y band_height} {
  set band [expr {$y / $band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

source $::env(COMMON_DIR)/scan_trace.tcl

# Segment ends: the net behind scan_in[c]'s port buffer, and the D pin of the
# lockup latch ahead of tile 2c
proc port_buffer_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}
set kept_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set start($chain) [port_buffer_output [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set driver [$start($chain) getFirstOutput]
  if {$driver ne "NULL"} {
    lappend kept_buffers [$driver getInst]
  }
  set end($chain) [[$block findInst scan_lockup_tile_[expr {2 * $chain}]] findITerm D]
}

# Each segment keeps the flops that it was stitched with, which detailed
# placement and repair have since moved. Its SIs and end then come off their
# nets.
for {set chain 0} {$chain < 8} {incr chain} {
  set segment_flops($chain) [scan_segment_flops $start($chain) [$end($chain) getNet]]
  foreach inst $segment_flops($chain) {
    [$inst findITerm SI] disconnect
  }
  $end($chain) disconnect
}

# buffers that only served the old segments
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || $inst in $kept_buffers || [$inst isDoNotTouch]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
}

for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  foreach inst $segment_flops($chain) {
    lassign [$inst getLocation] x y
    lappend members [list $x $y $inst]
  }

  # leaf groups, by the net on their clock pins
  # A hop inside a leaf group shares its clock path and needs no hold buffer.
  set groups [dict create]
  foreach member $members {
    dict lappend groups [[[[lindex $member 2] findITerm CLK] getNet] getName] $member
  }
  set keyed {}
  dict for {leaf group} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $group {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $group]
    lappend keyed [list {*}[serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $band_height] $group]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set inside {}
    foreach member [lindex $entry 2] {
      lassign $member x y inst
      lappend inside [list {*}[serpentine_key $x $y $band_height] $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $inside]] {
      lappend order [lindex $item 2]
    }
  }

  set previous $start($chain)
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
      $output connect $previous
    }
  }
  $end($chain) connect $previous
  utl::info FLW 951 "scan chain $chain: [llength $order] top flops in [dict size $groups] clock leaf groups"
}
utl::info FLW 952 "removed $removed buffers of the old chains"
