# Liberty of the kit's cells and the macros at one corner (SS, FF or TT)
proc read_corner_libraries {corner macro_libs {scene ""}} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  # with a scene name, into that scene of a session of several corners
  set into [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      read_liberty {*}$into $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  foreach lib $macro_libs {
    read_liberty {*}$into $lib
  }
}

# "key value" lines for the checker, and indented detail lines below them
proc record {key value} {
  puts $::report "$key $value"
}

proc detail {text} {
  puts $::report "  $text"
}
