# Spare cell groups: the mix and the reach of the groups

# role, master (the flop's is the level's most common scan flop) and row of
# the group's two
set ::spare_mix {
  flop0 scan_flop 0
  flop1 scan_flop 0
  tie TIELOx1_ASAP7_75t_L 0
  nand NAND2x1_ASAP7_75t_L 1
  nor NOR2x1_ASAP7_75t_L 1
  inv0 INVx1_ASAP7_75t_L 1
  inv1 INVx1_ASAP7_75t_L 1
  xor XOR2x1_ASAP7_75t_L 1
  ao22 AO22x1_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
}

proc spare_role {inst} {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)$} [$inst getName] -> group role]} {
    return [list [scan $group %d] $role]
  }
  return ""
}

# spare groups by number, each a dict of role to instance
proc spare_groups {block} {
  set groups [dict create]
  foreach inst [$block getInsts] {
    set found [spare_role $inst]
    if {$found ne ""} {
      dict set groups [lindex $found 0] [lindex $found 1] $inst
    }
  }
  return $groups
}

proc spare_centre {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
  }
  list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
}

# Largest distance in um from a standard cell to the nearest group centre,
# with the cell that has it. Taps, fill, decap and the spares themselves do not
# count.
proc spare_reach {block} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  dict for {group members} [spare_groups $block] {
    lappend centres [spare_centre [dict values $members]]
  }
  if {![llength $centres]} {
    return [list -1 ""]
  }
  set worst 0.0
  set worst_cell ""
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [string match DECAP* [$master getName]]} continue
    if {[spare_role $inst] ne ""} continue
    set box [$inst getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set nearest 1e30
    foreach centre $centres {
      set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_cell [$inst getName]
    }
  }
  list [expr {$worst / $dbu}] $worst_cell
}
