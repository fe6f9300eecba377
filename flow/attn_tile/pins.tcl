# Tile pins on the south edge, which faces the spine
set pin_groups {
  query       {q_valid q_set q_row* q_data*}
  issue       {iss_valid iss_set iss_row* iss_first kv_k*}
  value       {kv_v_valid kv_v_sel kv_v[*]}
  control     {clk rst_n scan_en scan_in* scan_out*}
  probability {prob_valid prob_set prob_row* prob_first prob_v_sel prob_p* prob_shift*}
  score       {score_valid score[*]}
  drain       {drain_valid drain_set drain_row* drain_rvalid drain_rdata*}
}

# keep 1 um clear at both corners
set die [ord::get_die_area]
set edge_start [expr {[lindex $die 0] + 1.0}]
set edge_end [expr {[lindex $die 2] - 1.0}]

set total 0
dict for {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] { get_full_name $port }]
    lappend names {*}[lsort -dictionary $matched]
  }
  dict set group_pins $group $names
  incr total [llength $names]
}

set pitch [expr {($edge_end - $edge_start) / $total}]
set begin $edge_start
dict for {group names} $group_pins {
  set end [expr {$begin + $pitch * [llength $names]}]
  set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" $begin $end] -group -order
  set begin $end
}
