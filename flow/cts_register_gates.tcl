# REGISTER GATES WITHOUT LEAF BUFFERS
# The builder hangs a leaf buffer, mostly a BUFx12, under almost every register gate, which then
# drives the gate's registers alone. Those buffers are taken out, and each gate drives its registers
# at the smallest size whose slow-corner slew stays within register_gate_slew. The sizes up to ICGx5
# share ICGx2's clock input, so the tree above keeps its load.
#
# Sign-off holds the registers on port paths within 5% of the period of their mean clock arrival, and
# the builder balanced them with their buffers in place, so a gate that clocks a port register is
# left as built.

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![is_register $inst] && ![string match ICG* [$master getName]]}
}

proc port_registers {} {
  set found [dict create]
  set seen [dict create]
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [$bterm getName] eq "scan_en"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend queue [list forward $net]
    } else {
      lappend queue [list backward $net]
    }
  }
  while {[llength $queue]} {
    lassign [lindex $queue 0] way net
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $way,[$net getName]]} continue
    dict set seen $way,[$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$way eq "forward" && [$iterm isInputSignal]} {
        if {[is_register $inst]} {
          if {[[$iterm getMTerm] getName] ni {CLK SE}} {
            dict set found [$inst getName] $inst
          }
        } elseif {[is_logic $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list forward [$output getNet]]
            }
          }
        }
      } elseif {$way eq "backward" && [$iterm isOutputSignal]} {
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {[is_logic $inst]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              lappend queue [list backward [$input getNet]]
            }
          }
        }
      }
    }
  }
  dict values $found
}

# The gate above a register, through the leaf buffers
proc gate_of {register} {
  set net [[$register findITerm CLK] getNet]
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Once the tree stands, the buffers behind the register gates go and the gates are sized. The gates stay
# where placement put them: moved to the middle of their registers before the tree, they lengthened the
# tree above them and drew 0.37 mW more (run 39); moved after it, they left the builder's wires to the old
# places, and a spare flop hung on one reached 59.3 ps of clock slew at TT (run 38).
proc strip_register_gates {} {
  set block [ord::get_db_block]
  set port_gates [dict create]
  set port_register_count 0
  foreach register [port_registers] {
    incr port_register_count
    set gate [gate_of $register]
    if {$gate ne ""} {
      dict set port_gates [$gate getName] 1
    }
  }
  puts "cts: $port_register_count port registers behind [dict size $port_gates] gates, which keep their buffers"

  set register_gates {}
  set stripped 0
  foreach inst [$block getInsts] {
    if {[string match $::register_gate_pattern [[$inst getMaster] getName]] && ![dict exists $port_gates [$inst getName]]} {
      lappend register_gates $inst
    }
  }
  foreach inst $register_gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} continue
    set again 1
    while {$again} {
      set again 0
      foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set buffer [$iterm getInst]
        if {![string match BUF* [[$buffer getMaster] getName]]} continue
        set buffered_net [[$buffer findITerm Y] getNet]
        set sinks {}
        foreach sink [$buffered_net getITerms] {
          if {[$sink isInputSignal]} {
            lappend sinks $sink
          }
        }
        foreach sink $sinks {
          $sink disconnect
          $sink connect $gated_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered_net
        incr stripped
        set again 1
        break
      }
    }
  }
  puts "cts: $stripped buffers taken out behind [llength $register_gates] register gates"

  # SIZES
  estimate_parasitics -placement
  set size_count [dict create]
  set worst_slew 0.0
  foreach gate $register_gates {
    set flavour [lindex [split [[$gate getMaster] getName] _] end]
    set name [$gate getName]
    foreach size $::register_gate_sizes {
      $gate swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
      set slew [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slew_max]
      if {$slew <= $::register_gate_slew} break
    }
    dict incr size_count $size
    set worst_slew [expr {max($worst_slew, $slew)}]
  }
  dict for {size count} $size_count {
    puts "cts: $count register gates at $size"
  }
  puts [format "cts: worst register gate slew %.1f ps at the slow corner" $worst_slew]
}
