# Top pins
set die [ord::get_die_area]
set die_height [expr {[lindex $die 3] - [lindex $die 1]}]
set die_middle [expr {([lindex $die 0] + [lindex $die 2]) / 2}]

# the spine lies between the tile rows, about the middle third of the height
set spine_low [expr {[lindex $die 1] + 0.34 * $die_height}]
set spine_high [expr {[lindex $die 1] + 0.66 * $die_height}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

set ingress [port_names {in_tvalid in_tlast in_tready in_tuser* in_tdata*}]
set egress [port_names {out_tvalid out_tlast out_tready out_tuser* out_tdata*}]
set south [port_names {apb_* pclk rst_n presetn scan_en test_mode scan_in* scan_out*}]

set_io_pin_constraint -pin_names $ingress -region [format "left:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $egress -region [format "right:%.3f-%.3f" $spine_low $spine_high]

# Pins behind a south tile leave the edge only through the 1.08 um below it,
# so the south pins stand in the center channel, on M5 and M7, with clk at
# the die's middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set tile_width [expr {double([[[ord::get_db] findMaster attn_tile] getWidth]) / $dbu}]

# tile columns as the macro placement sets them
set tile_grid 0.432
set tile_pitch [expr {floor(($core_right - $core_left - $tile_width) / 7 / $tile_grid) * $tile_grid}]
set row_width [expr {8 * $tile_width + 7 * ($tile_pitch - $tile_width)}]
set tile_left [expr {floor(($core_left + ($core_right - $core_left - $row_width) / 2) / $tile_grid) * $tile_grid}]
set channel_left [expr {$tile_left + 3 * $tile_pitch + $tile_width}]
set channel_right [expr {$tile_left + 4 * $tile_pitch}]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" \
  [expr {$channel_left + 0.2}] [expr {$channel_right - 0.2}]]
place_pin -pin_name clk -layer M7 -location [list $die_middle 0] -force_to_die_boundary
