# Top scan chains, stitched after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(5.0 * $dbu)}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Connect an input pin to the chain, dropping the tie cell that held it.
proc join_chain {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach other [$old getITerms] {
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
          lappend ties [$other getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $iterm connect $net
}

proc serpentine {members band_height} {
  set keyed {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# A lockup latch between two clock trees, placed at the receiving end
# It is transparent while its clock is low, so a hop between trees keeps half a
# cycle of hold.
proc lockup {block master name data clock x y} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [output_net $block [$latch findITerm Q] ${name}_q]
}

# tiles by index
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_tile"} {
    regexp {g_tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
    dict set tiles $index $inst
  }
}

# scan flops by clock, spares aside
set clk_flops {}
set pclk_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "pclk"} {
    lappend pclk_flops $inst
  } elseif {$source eq "clk"} {
    lassign [$inst getLocation] x y
    lappend clk_flops [list $x $y $inst]
  } else {
    utl::error FLW 931 "scan flop [$inst getName] has no clock port behind it"
  }
}

# Every chain passes two tiles, so the chains balance when each takes the same
# number of top flops. The clk flops are cut by x into eight runs, west to
# east like the tile columns, and chain 7 takes the pclk flops in place of
# some of its clk flops.
set top_count [expr {[llength $clk_flops] + [llength $pclk_flops]}]
set clk_flops [lsort -integer -index 0 $clk_flops]
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
  set share [expr {$top_count / 8 + ($chain < $top_count % 8)}]
  if {$chain == 7} {
    incr share -[llength $pclk_flops]
  }
  if {$share < 0} {
    utl::error FLW 933 "[llength $pclk_flops] pclk flops are more than chain 7's share of the top flops"
  }
  set run($chain) [lmap entry [lrange $clk_flops $first [expr {$first + $share - 1}]] { lindex $entry 2 }]
  incr first $share
}

# A synchronizer's first stage must not end the chain, since its output would
# then reach a port as well as the second stage.
set pclk_order [serpentine $pclk_flops $band_height]
while {[llength $pclk_order] > 1 && [regexp {\.stage1} [[lindex $pclk_order end] getName]]} {
  set pclk_order [linsert [lrange $pclk_order 0 end-1] 0 [lindex $pclk_order end]]
}

for {set chain 0} {$chain < 8} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  set previous [$head getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in_$chain]
    $head connect $previous
  }

  # the chain's run of clk flops
  # SDFH has only QN, so every hop inverts.
  set top_members [serpentine $run($chain) $band_height]
  foreach inst $top_members {
    join_chain [$inst findITerm SI] $previous
    set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan_QN"]
  }

  # tiles 2c and 2c+1, each entered through a lockup latch
  foreach index [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
    set tile [dict get $tiles $index]
    set clock [[$tile findITerm clk] getNet]
    set pin_box [[$tile findITerm "scan_in\[0\]"] getBBox]
    set previous [lockup $block $latch_master scan_lockup_tile_$index $previous $clock [$pin_box xMin] [$pin_box yMin]]
    for {set part 0} {$part < 4} {incr part} {
      join_chain [$tile findITerm "scan_in\[$part\]"] $previous
      set previous [output_net $block [$tile findITerm "scan_out\[$part\]"] "tile_${index}_scan_out_$part"]
    }
  }

  # pclk flops at the end of chain 7
  if {$chain == 7 && [llength $pclk_order]} {
    lassign [[lindex $pclk_order 0] getLocation] x y
    set clock [[[dict get $tiles 15] findITerm clk] getNet]
    set previous [lockup $block $latch_master scan_lockup_pclk $previous $clock $x $y]
    foreach inst $pclk_order {
      join_chain [$inst findITerm SI] $previous
      set previous [output_net $block [$inst findITerm QN] "[$inst getName]_scan_QN"]
    }
  }

  # last hop to scan_out[c], dropping the tie cell that held it low
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set tied [$tail getNet]
  if {$tied ne "NULL"} {
    $tail disconnect
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $tail connect $previous
  set extra [expr {$chain == 7 ? [llength $pclk_order] : 0}]
  set xs [lmap inst $top_members { lindex [$inst getLocation] 0 }]
  utl::info FLW 932 [format "top scan chain %d: %d top flops (%d clk from x %.1f to %.1f um, %d pclk), tiles %d and %d" \
    $chain [expr {[llength $top_members] + $extra}] [llength $top_members] \
    [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}] \
    $extra [expr {2 * $chain}] [expr {2 * $chain + 1}]]
}

# supplies of the lockup latches
global_connect

# spare cells, off the chains
source $::env(COMMON_DIR)/spare_cells.tcl
