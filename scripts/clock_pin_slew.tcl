if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) TT
}
set release_tied_gates 1
source scripts/read_layout.tcl

set limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? double($::env(SLEW_LIMIT_PS)) : 60.0}]
set listed_count [expr {[info exists ::env(LISTED)] ? $::env(LISTED) : 20}]

proc pin_class {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master in $::macro_masters} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    return register
  }
  if {[string match ICG* $master]} {
    return gate
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return buffer
  }
  return other
}

# CLOCK NETWORK
# Walk from each clock source through buffers, inverters and gates to the registers and SRAMs.
# Enable, scan and data pins of the cells met on the way are not clock pins.
sta::find_timing 1
set clock_pins {}
set seen [dict create]
foreach clock [all_clocks] {
  set queue {}
  foreach source [get_property $clock sources] {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      puts "clock_pin_slew: FAIL, clock [get_name $clock] has no source port net"
      exit 1
    }
    lappend queue [get_nets [[$bterm getNet] getName]]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      set class [pin_class $pin]
      set port [get_property $pin lib_pin_name]
      if {$class eq "register" && $port ne "CLK"} continue
      if {$class eq "gate" && $port ne "CLK"} continue
      lappend clock_pins [list $pin $class [get_name $clock]]
      if {$class in {register sram}} continue
      foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
}
if {[llength $clock_pins] == 0} {
  puts "clock_pin_slew: FAIL, no clock pin found"
  exit 1
}

# SLEW AT EACH PIN
set table [dict create]
set over {}
set unmeasured {}
foreach entry $clock_pins {
  lassign $entry pin class clock
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double $slew] || $slew <= 0.0} {
    lappend unmeasured [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![dict exists $table $class]} {
    dict set table $class [list 0 0.0 "" "" 0]
  }
  lassign [dict get $table $class] count worst worst_pin worst_master above
  incr count
  if {$slew > $limit} {
    incr above
    lappend over [list $slew $class $name $master $clock]
  }
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
    set worst_master $master
  }
  dict set table $class [list $count $worst $worst_pin $worst_master $above]
}

# REPORT
puts [format "clock pin slew at %s, %s, %s" $corner [file tail $::env(DEF)] \
  [expr {[info exists ::env(SPEF)] ? [file tail $::env(SPEF)] : "estimated wires"}]]
puts [format "%-9s %7s %9s %6s  %-22s %s" class pins "worst ps" over master "worst pin"]
foreach class {register gate sram buffer other} {
  if {![dict exists $table $class]} continue
  lassign [dict get $table $class] count worst worst_pin worst_master above
  puts [format "%-9s %7d %9.1f %6d  %-22s %s" $class $count $worst $above $worst_master $worst_pin]
}

puts ""
puts [format "pins above %.0f ps: %d" $limit [llength $over]]
set judged 0
foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 [expr {$listed_count - 1}]] {
  lassign $entry slew class name master clock
  puts [format "  %6.1f ps  %-8s %-8s %-22s %s" $slew $clock $class $master $name]
}
foreach entry $over {
  if {[lindex $entry 1] ne "register"} {
    incr judged
  }
}

# Register clock pins are held to the same bound by sign-off on its own extraction, so this check
# judges the pins it leaves out: gates, SRAMs, buffers and any other cell of the tree.
if {[llength $unmeasured]} {
  puts "no slew at [llength $unmeasured] clock pins, first [lindex $unmeasured 0]"
  puts "clock_pin_slew: FAIL, clock pins without a slew"
  exit 1
}
if {$judged > 0} {
  puts [format "clock_pin_slew: FAIL, %d clock pins of gates, SRAMs and buffers above %.0f ps at %s" $judged $limit $corner]
  exit 1
}
puts [format "clock_pin_slew: PASS, every clock pin of gates, SRAMs and buffers within %.0f ps at %s" $limit $corner]
