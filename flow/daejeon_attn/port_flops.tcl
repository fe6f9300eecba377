# Stream port flops at their pins
set block [ord::get_db_block]

# The placement regions hold only while the cells spread. Repair, legalization
# and the clock tree then put their buffers beside the loads, inside or out.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

source $::env(LEVEL_DIR)/port_registers.tcl

# cells from an input pin to its first loads past the repeaters
proc input_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    lappend cells $inst
    if {[port_is_repeater $inst]} {
      set output [port_signal_iterm $inst OUTPUT]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend cells {*}[input_cells [$output getNet]]
      }
    }
  }
  return $cells
}

# cells from an output pin back to its driver past the repeaters
proc output_cells {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend cells $driver
    if {![port_is_repeater $driver]} break
    set input [port_signal_iterm $driver INPUT]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  return $cells
}

# The registers behind the west edge's stream inputs stand 30 um inside the
# core, with their input buffer still at the pin. Their hold at FF and setup
# at SS both count from the mean clock arrival, and with hold cells alone the
# window between them closed by 3 ps (run r12i), since a cell costs about 2.5
# times its FF delay at SS while a wire costs about the same at both corners.
# At 30 um hold at FF missed by 0.3 ps (run r12k); at 40 um the registers'
# clock branch was placed worse and hold missed by 8.6 ps (run r12l).
set input_inset [expr {round(30.0 * [$block getDbUnitsPerMicron])}]

# The timing-driven placer pulls a port flop toward its wide fan-in and leaves
# the pin at the end of a long wire, so the flop and its repeaters are stacked
# in the pin's row.
# next free x in each row, from the west and from the east core edge
array set west_free {}
array set east_free {}
array set inset_free {}
set moved 0
set registers 0
foreach bterm [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]] {
  set name [lindex $bterm 0]
  set bterm [lindex $bterm 1]
  if {![string match in_* $name] && ![string match out_* $name]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [input_cells $net]
  } else {
    set cells [output_cells $net]
  }

  set pin_box [$bterm getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [expr {int(($pin_y - [$core yMin]) / $row_height)}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set west [expr {abs([$pin_box xMin] - [$core xMin]) < abs([$pin_box xMax] - [$core xMax])}]

  foreach inst $cells {
    if {[$inst isFixed]} continue
    set width [[$inst getMaster] getWidth]
    if {$west && [$bterm getIoType] eq "INPUT" && [[$inst getMaster] isSequential]} {
      if {![info exists inset_free($row)]} {
        set inset_free($row) [expr {[$core xMin] + $input_inset}]
      }
      set x $inset_free($row)
      set inset_free($row) [expr {$x + $width}]
    } elseif {$west} {
      if {![info exists west_free($row)]} {
        set west_free($row) [$core xMin]
      }
      set x $west_free($row)
      set west_free($row) [expr {$x + $width}]
    } else {
      if {![info exists east_free($row)]} {
        set east_free($row) [$core xMax]
      }
      set x [expr {$east_free($row) - $width}]
      set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
      set east_free($row) $x
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
    if {[[$inst getMaster] isSequential]} {
      incr registers
    }
  }
}
utl::info FLW 901 "Moved $moved stream port cells ($registers registers) next to their pins."
