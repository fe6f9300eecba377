# Cells added to the routed layout
proc begin_route_edit {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  global_route -start_incremental
  return $placed
}

proc end_route_edit {placed drc_report} {
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $drc_report -verbose 0
}
