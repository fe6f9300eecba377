# Stream port registers, the first behind or ahead of each port

proc port_is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc port_signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction} {
      return $iterm
    }
  }
  return NULL
}

# instance name to "input" or "output"
proc stream_port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[regexp {^(in_t(data|user|last|valid)|out_tready)} $name]} {
      set queue [list $net]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[port_is_repeater $inst]} {
            lappend queue [[port_signal_iterm $inst OUTPUT] getNet]
          } elseif {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] input
          }
        }
      }
    } elseif {[regexp {^(in_tready|out_t(data|user|last|valid))} $name]} {
      set driver [$net getFirstOutput]
      while {$driver ne "NULL" && [port_is_repeater [$driver getInst]]} {
        set driver [[[port_signal_iterm [$driver getInst] INPUT] getNet] getFirstOutput]
      }
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential]} {
        dict set found [[$driver getInst] getName] output
      }
    }
  }
  return $found
}
