# Scan chains by location, after global placement
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band_height [ord::microns_to_dbu 5.0]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 911 "no port $name for the scan chains"
  }
  return $bterm
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops, by x, spares aside
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

# Every flop is under one root clock, so no chain needs a lockup latch.
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

  # serpentine order inside the strip
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # scan_in[c] to the first SI
  set head [port_net $block "scan_in\[$chain\]"]
  set previous [$head getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $head connect $previous
  }

  # SDFH has only QN, so every hop inverts.
  foreach entry $ordered {
    set inst [lindex $entry 2]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  # last QN to scan_out[c], dropping the tie cell that held it low
  set tail [port_net $block "scan_out\[$chain\]"]
  set tied [$tail getNet]
  $tail disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $tail connect $previous
  utl::info FLW 912 "scan chain $chain: [llength $ordered] flops"
}

# spare cells, off the chains
source $::env(COMMON_DIR)/spare_cells.tcl
