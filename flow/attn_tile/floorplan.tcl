# Tile floorplan: scan flops, then the column slices
source $::env(COMMON_DIR)/scan_swap.tcl

# Column slices, north of the pin-edge strip
# Cells of no region, repair and clock buffers too, need rows outside the
# fences, so the slices leave the strip and a channel between them free.
# Seeds are {regex divisor}: the column is the captured index over the divisor.
set slice_seeds {
  {^u_regfile\.g_set\[\d+\]\.g_row\[\d+\]\.output_row\[(\d+)\]} 32
  {^u_regfile\.rd_(?:update|drain)_data\[(\d+)\]} 32
  {^u_regfile\.g_set\[\d+\]\.g_row\[\d+\]\.query_row\[(\d+)\]} 8
  {^u_regfile\.rd_score_data\[(\d+)\]} 8
  {^u_ctrl\.g_value\[\d+\]\.value_word\[(\d+)\]} 8
  {^u_ctrl\.value_data\[(\d+)\]} 8
  {^g_column\[(\d+)\]\.} 1
}
# The strip holds about 160 um2 of score sum, control and port logic, so 20
# rows leave it about as full as the slices.
set strip_height 5.4
set channel 1.08
set local_fanout 12

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# seeds by name
set column_of [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern divisor} $slice_seeds {
    if {[regexp $pattern $name -> index]} {
      dict set column_of $inst [expr {$index / $divisor}]
      break
    }
  }
}

# Logic joins a slice when all its assigned neighbours on local nets belong to it.
for {set pass 0} {$pass < 8} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $column_of $inst] || [[$inst getMaster] getType] ne "CORE"} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set seen {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $local_fanout} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {[dict exists $column_of $neighbour]} {
          dict set seen [dict get $column_of $neighbour] 1
        }
      }
    }
    if {[dict size $seen] == 1} {
      lappend joined $inst [lindex [dict keys $seen] 0]
    }
  }
  if {![llength $joined]} break
  dict for {inst column} $joined {
    dict set column_of $inst $column
  }
}

# slice regions above the strip
set core [$block getCoreArea]
set slice_width [expr {([$core xMax] - [$core xMin]) / 4}]
set bottom [expr {[$core yMin] + round($strip_height * $dbu)}]
set half_channel [expr {round($channel * $dbu / 2)}]
for {set column 0} {$column < 4} {incr column} {
  set region [odb::dbRegion_create $block slice_$column]
  set left [expr {[$core xMin] + $column * $slice_width + ($column > 0 ? $half_channel : 0)}]
  set right [expr {[$core xMin] + ($column + 1) * $slice_width - ($column < 3 ? $half_channel : 0)}]
  odb::dbBox_create $region $left $bottom $right [$core yMax]
  set groups($column) [odb::dbGroup_create $region slice_$column]
  set area($column) 0.0
}
dict for {inst column} $column_of {
  $groups($column) addInst $inst
  set master [$inst getMaster]
  set area($column) [expr {$area($column) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
for {set column 0} {$column < 4} {incr column} {
  utl::info FLW 921 [format "column slice %d: %d cells, %.0f um2" $column [llength [$groups($column) getInsts]] $area($column)]
}
