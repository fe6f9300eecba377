# Top pins: the ingress on the west edge and the egress on the east edge, both
# at the height of the spine; APB, clocks, resets and scan on the south edge
# near the center, from where they reach the spine on M7 over the south tiles.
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
set south [port_names {apb_* clk pclk rst_n presetn scan_en test_mode scan_in* scan_out*}]

set_io_pin_constraint -pin_names $ingress -region [format "left:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $egress -region [format "right:%.3f-%.3f" $spine_low $spine_high]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" [expr {$die_middle - 40}] [expr {$die_middle + 40}]]
