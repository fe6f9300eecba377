# Clock balance on the routed tree
source $::env(LEVEL_DIR)/route_edits.tcl
set ::balance_late_margin 20.0
set ::balance_fast_late_margin 14.0
set ::balance_window 48.0
set ::balance_sram_lead 40.0
set ::balance_input_lead 3.0
set ::balance_cell BUFx2_ASAP7_75t_L

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc balance_registers {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $master] || $master eq "attn_tile"} continue
    lappend pins $pin
  }
  return $pins
}

proc balance_groups {pins} {
  set groups {}
  foreach pin $pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  return $groups
}

# Slow-corner late and fast-corner early arrivals, the two ends that the
# session's two corners give for one pin
proc balance_report {label pins} {
  set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set fast [lsort -real [lmap pin $pins { get_property $pin arrival_min_rise }]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ::balance_fast_mean [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]
  set leads [lmap pin [balance_srams] { expr {$mean - [get_property $pin arrival_max_rise]} }]
  utl::info FLW 985 [format "%s: registers %.1f to %.1f ps at the slow corner (late), mean %.1f; %.1f to %.1f at the fast corner (early); SRAMs %.1f to %.1f ps ahead; worst hold %.1f ps" $label \
    [lindex $arrivals 0] [lindex $arrivals end] $mean [lindex $fast 0] [lindex $fast end] \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set ::balance_latest [lindex $arrivals end]
  return $mean
}

proc balance_srams {} {
  set pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc fast_clock_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> base vt]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    return ""
  }
  return $twin
}

# one extraction for both corners, as the flow's final report makes it
proc balance_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route_balance.spef
  write_spef $spef
  read_spef $spef
}
define_process_corner -ext_model_index 0 X
set pins [balance_registers]
source $::env(LEVEL_DIR)/port_registers.tcl
set input_nets {}
dict for {name direction} [stream_port_registers $block] {
  if {$direction ne "input"} continue
  set pin [[$block findInst $name] findITerm CLK]
  dict set input_nets [[$pin getNet] getName] 1
}
# The tree was trimmed on estimated wires, which read single leaves up to
# 30 ps off extraction, so it is balanced again on extracted wires.
balance_extract
set mean [balance_report "before the balance" $pins]

# the registers below a clock cell, through buffers and gates
proc registers_below {inst} {
  set found {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    foreach iterm [$cell getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set load_inst [$load getInst]
        if {[[$load_inst getMaster] isSequential] && [[$load getMTerm] getName] eq "CLK"
            && ![string match ICG* [[$load_inst getMaster] getName]]} {
          lappend found [sta::db_to_sta_pin $load]
        } elseif {[[$load getMTerm] getName] in {A CLK}} {
          lappend queue $load_inst
        }
      }
    }
  }
  return $found
}

proc clock_parent {inst} {
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        return [$driver getInst]
      }
    }
  }
  return ""
}

# A late leaf's driver takes its SLVT twin; where it has none left, the
# nearest cell above it does, if every register below that cell is late too.
proc speed_up {driver mean} {
  set cell $driver
  while {$cell ne "" && ![string match clkspine_* [$cell getName]]} {
    set twin [fast_clock_twin [$cell getMaster]]
    if {$twin ne ""} {
      if {$cell ne $driver} {
        set below [registers_below $cell]
        set earliest [tcl::mathfunc::min {*}[lmap pin $below { get_property $pin arrival_max_rise }]]
        if {$earliest < $mean} {
          return 0
        }
      }
      set kept [$cell isDoNotTouch]
      $cell setDoNotTouch 0
      $cell swapMaster $twin
      $cell setDoNotTouch $kept
      return 1
    }
    set cell [clock_parent $cell]
  }
  return 0
}

# late leaves first: swaps change no wire, so the extraction stands
for {set round 1} {$round <= 3} {incr round} {
  set swapped 0
  dict for {net_name arrivals} [balance_groups $pins] {
    set slow_latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 0 }]]
    set fast_latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock balance: no net $net_name in the database"
    }
    # The fast corner reads wire-heavy leaves later than the slow one, and the
    # stream input hold counts from the mean, so those leaves count at FF too.
    set input_late [expr {[dict exists $input_nets [$net getName]]
                          && $fast_latest > $::balance_fast_mean - $::balance_input_lead}]
    if {$slow_latest <= $mean + $::balance_late_margin && !$input_late
        && $fast_latest <= $::balance_fast_mean + $::balance_fast_late_margin} continue
    incr swapped [speed_up [[$net getFirstOutput] getInst] $mean]
  }

  # SRAMs whose clock comes too close to the registers: the gate in the
  # wrapper, then its tap
  foreach pin [balance_srams] {
    if {$mean - [get_property $pin arrival_max_rise] >= $::balance_sram_lead} continue
    set cell [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    foreach step {gate tap} {
      set twin [fast_clock_twin [$cell getMaster]]
      if {$twin ne ""} {
        set kept [$cell isDoNotTouch]
        $cell setDoNotTouch 0
        $cell swapMaster $twin
        $cell setDoNotTouch $kept
        incr swapped
        break
      }
      set cell [clock_parent $cell]
      if {$cell eq "" || [string match clkspine_* [$cell getName]]} break
    }
  }
  set mean [balance_report "round $round, $swapped clock cells to SLVT" $pins]
  if {$swapped == 0} break
}

# Then early leaves, against the latest register that is left. The repair
# on extracted wires follows this step and pads the hold paths that a delay
# cell shortens.
set count 0
for {set round 1} {$round <= 2} {incr round} {
  set delayed {}
  dict for {net_name arrivals} [balance_groups $pins] {
    set slow_earliest [tcl::mathfunc::min {*}[lmap entry $arrivals { lindex $entry 0 }]]
    set fast_latest [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 1 }]]
    if {$slow_earliest >= $::balance_latest - $::balance_window || $fast_latest > $::balance_fast_mean} continue
    if {[dict exists $input_nets [[$block findNet $net_name] getName]]} continue
    lappend delayed [[[$block findNet $net_name] getFirstOutput] getInst]
  }

  if {![llength $delayed]} break

  set placed [begin_route_edit]
  foreach driver $delayed {
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set input_net [$input getNet]
    set kept [$input_net isDoNotTouch]
    $input_net setDoNotTouch 0
    $driver setDoNotTouch 0
    set wire [$input_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lassign [$input getAvgXY] ok x y
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::balance_cell] clkbalance_$count]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block clkbalance_${count}_net]
    $output setSigType CLOCK
    $input disconnect
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    $input connect $output
    $input_net setDoNotTouch $kept
    $output setDoNotTouch $kept
    $driver setDoNotTouch $kept
    $inst setDoNotTouch $kept
    incr count
  }
  end_route_edit $placed $::env(REPORTS_DIR)/5_route_balance_drc.rpt
  balance_extract
  set mean [balance_report "round $round, [llength $delayed] early leaves delayed" $pins]
}

# The port budgets count from the register at the clock's mean arrival, which
# the saved constraints still name as the tree estimate found it. Read on the
# routed tree, as sign-off reads them, they named another register in r12g,
# whose earlier edge left the stream input hold paths 9 ps short at FF. So the
# constraints are read again here, ahead of the repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
set_propagated_clock [all_clocks]
