# Scan flops of a chain segment in their order, from the net that starts it to
# the net that ends it, through the buffers and inverters of the repairs
proc scan_segment_flops {start_net end_net} {
  set flops {}
  set taken [dict create]
  set net $start_net
  while {$net ne $end_net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
      set current [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $seen $current]} continue
      dict set seen $current 1
      if {$current eq $end_net} {
        lappend found end
        continue
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          lappend found $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend pending $output
          }
        }
      }
    }
    if {[llength $found] != 1} {
      utl::error FLW 936 "scan segment from [$start_net getName] reaches [llength $found] next elements after [llength $flops] flops, at [$net getName]"
    }
    if {$found eq "end"} break
    set inst [lindex $found 0]
    if {[dict exists $taken $inst]} {
      utl::error FLW 936 "scan segment from [$start_net getName] loops back to [$inst getName]"
    }
    dict set taken $inst 1
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 936 "scan segment from [$start_net getName] stops at [$inst getName], whose QN is open"
    }
  }
  return $flops
}
