# Scan chains stitched again by clock leaf
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height [ord::microns_to_dbu 5.0]

proc serpentine_key {x y band_height} {
  set band [expr {$y / $band_height}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

source $::env(COMMON_DIR)/scan_trace.tcl

# Chain ends, past the port buffers, which stay: the net behind scan_in[c]'s
# buffer starts the chain, and the pin that drives scan_out[c] ends it.
proc port_buffer_output {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}
set kept_buffers {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set start($chain) [port_buffer_output $port_net]
  foreach iterm [$start($chain) getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend kept_buffers [$iterm getInst]
    }
  }
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set end($chain) $tail
  foreach iterm [[$tail getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set end($chain) [[$iterm getInst] findITerm A]
    }
  }
}

# Each chain keeps the flops that it was stitched with, which detailed
# placement and repair have since moved. Its SIs and end then come off their
# nets.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set chain_flops($chain) [scan_segment_flops $start($chain) [$end($chain) getNet]]
  foreach inst $chain_flops($chain) {
    [$inst findITerm SI] disconnect
  }
  $end($chain) disconnect
}

# buffers that only served the old chains
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || $inst in $kept_buffers || [$inst isDoNotTouch]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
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

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  foreach inst $chain_flops($chain) {
    lassign [$inst getLocation] x y
    lappend members [list $x $y $inst]
  }

  # leaf groups, by the net on their clock pins
  # A hop inside a leaf group shares its clock path and needs no hold buffer.
  set groups [dict create]
  foreach member $members {
    set inst [lindex $member 2]
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $member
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

  # scan_in[c], the flops, scan_out[c]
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
  utl::info FLW 951 "scan chain $chain: [llength $order] flops in [dict size $groups] clock leaf groups"
}
utl::info FLW 952 "removed $removed buffers of the old chains"
