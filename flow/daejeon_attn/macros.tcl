# Tiles and SRAMs
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

proc master_size {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_locked {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# tiles
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "attn_tile"} {
    regexp {g_tile\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
    dict set tiles $index $inst
  }
}
set tile_master [[dict get $tiles 0] getMaster]
lassign [master_size $tile_master] tile_width tile_height

# The channels share what the core leaves beside the tiles. Tile origins stay
# on a 0.432 um grid from the die's origin, a multiple of the site and of the
# M5 pitch, so that the tiles' M5 pins lie on the top's tracks. The tile's
# width is off that grid, so the pitch is rounded down to it.
set tile_grid 0.432
set tile_pitch [expr {floor(($core_right - $core_left - $tile_width) / 7 / $tile_grid) * $tile_grid}]
set tile_channel [expr {$tile_pitch - $tile_width}]
set row_width [expr {8 * $tile_width + 7 * $tile_channel}]
set tile_left [expr {floor(($core_left + ($core_right - $core_left - $row_width) / 2) / $tile_grid) * $tile_grid}]
set north_y [expr {$core_top - $tile_height}]
set south_y $core_bottom
# Odd tiles are mirrored, so that every tile's pin edge faces the spine.
dict for {index inst} $tiles {
  set column [expr {$index / 2}]
  set x [expr {$tile_left + $column * $tile_pitch}]
  if {$index % 2 == 0} {
    place_locked $inst $x $north_y R0
  } else {
    place_locked $inst $x $south_y MX
  }
}

# the spine, between the tile rows
set spine_bottom [expr {$south_y + $tile_height}]
set spine_top $north_y
set row_height 0.27

# SRAM groups: u_kv_store g_group[g] g_bank[b] u_key_sram or u_value_sram
set pin_channel 10.8
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {g_group\[(\d+)\]\.g_bank\[(\d+)\]\.u_(key|value)_sram} $name -> group bank kind]} {
    dict set srams $group $kind $bank $inst
  } elseif {[regexp {u_seed_table} $name] && [[$inst getMaster] getType] eq "BLOCK"} {
    set seed $inst
  }
}
lassign [master_size [[dict get $srams 0 key 0] getMaster]] sram_width sram_height
set group_width [expr {4 * $sram_width + 2 * $pin_channel}]

# Only M6 crosses an SRAM from west to east, so the SRAMs form two walls and
# the logic keeps three open regions of the full spine height.
set center_width 27.0
set east_width 14.0
set wall_starts [list \
  [expr {$core_right - $east_width - 4 * $group_width - $center_width}] \
  [expr {$core_right - $east_width - 2 * $group_width}]]

# SRAM pins lie on M4 tracks only where the macro's edge does: 2.16 um is a
# multiple of both the row height and the M4 pitch.
set sram_y [expr {floor(($spine_bottom + ($spine_top - $spine_bottom - $sram_height) / 2) / 2.16) * 2.16}]
for {set group 0} {$group < 4} {incr group} {
  if {$group % 2 == 0} {
    set x [expr {round([lindex $wall_starts [expr {$group / 2}]] / 0.054) * 0.054}]
  }
  # bank pairs mirrored, pin edges facing a shared channel
  foreach {kind bank orientation gap} {key 0 MY 1 key 1 R0 0 value 0 MY 1 value 1 R0 0} {
    place_locked [dict get $srams $group $kind $bank] $x $sram_y $orientation
    set x [expr {$x + $sram_width + $gap * $pin_channel}]
  }
}

# seed SRAM at the west end of the spine
lassign [master_size [$seed getMaster]] seed_width seed_height
set seed_y [expr {floor(($spine_bottom + ($spine_top - $spine_bottom - $seed_height) / 2) / 2.16) * 2.16}]
place_locked $seed [expr {$core_left + 1.08}] $seed_y MY
utl::info FLW 931 [format "SRAM walls at %.2f and %.2f um, %.2f um wide; RoPE region %.2f um, east region %.2f um" \
  [lindex $wall_starts 0] [lindex $wall_starts 1] [expr {2 * $group_width}] \
  [expr {[lindex $wall_starts 0] - $core_left - 1.08 - $seed_width}] \
  [expr {$core_right - [lindex $wall_starts 1] - 2 * $group_width}]]

# No cells beside the tiles: the channels between them and the margins are too
# narrow for a row piece with a tap, so the rows of both tile bands go.
set dbu_bottom [expr {round($south_y * $dbu)}]
set dbu_top [expr {round(($south_y + $tile_height) * $dbu)}]
set dbu_north [expr {round($north_y * $dbu)}]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {($y >= $dbu_bottom && $y < $dbu_top) || $y >= $dbu_north} {
    odb::dbRow_destroy $row
  }
}

# The RoPE multiplies by the 64 step words of the APB registers. Placed freely,
# the step words stay near the APB pins and draw the RoPE's recurrence across
# the west wall, so the RoPE, the APB registers and the ingress are placed in
# the west region.
source $::env(LEVEL_DIR)/floorplan_regions.tcl
make_region $block rope [list $core_left $spine_bottom [expr {[lindex $wall_starts 0] - 1.0}] $spine_top] \
  {u_rope.* u_csr.* u_ingress.*}
