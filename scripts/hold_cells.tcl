if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) FF
}
set release_tied_gates 1
source scripts/read_layout.tcl

# The timing repair names every buffer it inserts for hold hold<N>; nothing else in the flow uses
# that name, and the name survives the later stages.
set hold_pattern {^hold[0-9]+$}
set block [ord::get_db_block]

proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

proc endpoint_class {pin} {
  if {[get_property $pin is_port]} {
    return [expr {[string match scan_out* [get_full_name $pin]] ? "scan" : "data"}]
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {$master in $::macro_masters} {
    return sram
  }
  if {[regexp {^(SDF|DFF)} $master]} {
    switch -- $port {
      SI { return scan }
      D { return data }
      default { return other }
    }
  }
  return other
}

# Register gate above a clock pin, through the tree's buffers
proc gate_of {pin} {
  set sink $pin
  for {set level 0} {$level < 12} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set sink [get_pins -of_objects $cell -filter "direction == input"]
  }
  return ""
}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {CLK clk}} {
      return $pin
    }
  }
  return ""
}

# HOLD CELLS AND WHAT THEY DRIVE
# Each hold cell is followed through further buffers to the pins it feeds; those are its endpoints.
set hold_cells {}
foreach cell [get_cells -quiet hold*] {
  if {[regexp $hold_pattern [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} continue
  incr placed
}

set class_cells [dict create]
set endpoints [dict create]
set not_buffers 0
set dangling {}
foreach cell $hold_cells {
  if {![is_buffer [get_property $cell ref_name]]} {
    incr not_buffers
  }
  set classes {}
  set queue [get_pins -of_objects $cell -filter "direction == output"]
  while {[llength $queue]} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
      if {$pin eq $driver} continue
      if {[get_property $pin is_port]} {
        if {[get_property $pin direction] ne "output"} continue
      } elseif {[get_property $pin direction] ne "input"} {
        continue
      } else {
        set next [get_cells -of_objects $pin]
        if {[is_buffer [get_property $next ref_name]]} {
          lappend queue {*}[get_pins -of_objects $next -filter "direction == output"]
          continue
        }
      }
      set class [endpoint_class $pin]
      dict set endpoints [get_full_name $pin] [list $pin $class]
      if {$class ni $classes} {
        lappend classes $class
      }
    }
  }
  if {[llength $classes] == 0} {
    lappend dangling [get_full_name $cell]
    continue
  }
  dict incr class_cells [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
}

# HOLD PATHS OF THE ENDPOINTS
sta::find_timing 1
set path_stats [dict create]
set scan_copies [dict create]
set sram_pins [dict create]
set untimed {}
foreach class {sram scan data other} {
  set pins {}
  dict for {name entry} $endpoints {
    if {[lindex $entry 1] eq $class} {
      lappend pins [lindex $entry 0]
    }
  }
  if {[llength $pins] == 0} continue
  set count 0
  set skew_total 0.0
  set slack_total 0.0
  set late_capture 0
  foreach pin $pins {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      set ends [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
    }
    if {[llength $ends] == 0} {
      lappend untimed [get_full_name $pin]
      continue
    }

    # Read the path end before any arrival query, which starts a new search and frees it
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set stop [$end pin]
    set launch_pin ""
    foreach point [lreverse [[$end path] pins]] {
      if {[get_property $point is_port] || [get_property $point lib_pin_name] ni {CLK clk}} continue
      set master [get_property [get_cells -of_objects $point] ref_name]
      if {[regexp {^(SDF|DFF)} $master] || $master in $macro_masters} {
        set launch_pin $point
        break
      }
    }
    set capture_pin [expr {[get_property $stop is_port] ? "" : [clock_pin_of [get_cells -of_objects $stop]]}]
    set launch [expr {$launch_pin eq "" ? 0.0 : [get_property $launch_pin arrival_min_rise]}]
    set capture [expr {$capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_max_rise]}]
    if {![string is double -strict $launch] || ![string is double -strict $capture]} {
      puts "hold_cells: FAIL, no clock arrival on the hold path to [get_full_name $stop]"
      exit 1
    }
    set skew [expr {$capture - $launch}]
    incr count
    set skew_total [expr {$skew_total + $skew}]
    set slack_total [expr {$slack_total + $slack}]
    if {$skew > 0} {
      incr late_capture
    }
    if {$class eq "scan" && $launch_pin ne "" && $capture_pin ne ""} {
      set copy [expr {[gate_of $launch_pin] eq [gate_of $capture_pin] ? "same gate" : "other gate"}]
      lassign [expr {[dict exists $scan_copies $copy] ? [dict get $scan_copies $copy] : {0 0.0}}] copies copy_skew
      dict set scan_copies $copy [list [incr copies] [expr {$copy_skew + $skew}]]
    }
    if {$class eq "sram"} {
      regsub {_in.*$} [get_property $stop lib_pin_name] {} kind
      dict incr sram_pins $kind
    }
  }
  if {$count == 0} {
    puts "hold_cells: FAIL, no hold path to the $class endpoints"
    exit 1
  }
  dict set path_stats $class [list $count [expr {$skew_total / $count}] [expr {$slack_total / $count}] $late_capture]
}

# REPORT
puts [format "hold cells at %s, %s, %s" $corner [file tail $::env(DEF)] \
  [expr {[info exists ::env(SPEF)] ? [file tail $::env(SPEF)] : "estimated wires"}]]
puts [format "hold cells: %d of %d placed cells (%.1f%%), %d not buffers" [llength $hold_cells] $placed \
  [expr {100.0 * [llength $hold_cells] / max(1, $placed)}] $not_buffers]
puts ""
puts [format "%-7s %6s %7s %10s %10s %9s %12s" class cells "share" endpoints "skew ps" "slack ps" "late capture"]
set total_cells [llength $hold_cells]
foreach class {sram scan data other mixed} {
  set cells [expr {[dict exists $class_cells $class] ? [dict get $class_cells $class] : 0}]
  if {[dict exists $path_stats $class]} {
    lassign [dict get $path_stats $class] count skew slack late
    puts [format "%-7s %6d %6.1f%% %10d %10.1f %9.1f %12d" $class $cells [expr {100.0 * $cells / max(1, $total_cells)}] \
      $count $skew $slack $late]
  } elseif {$cells} {
    puts [format "%-7s %6d %6.1f%% %10s" $class $cells [expr {100.0 * $cells / max(1, $total_cells)}] -]
  }
}
puts "(skew: mean capture clock minus launch clock on the endpoints' hold paths; slack: mean hold slack now)"

if {[dict size $sram_pins]} {
  puts ""
  puts "SRAM endpoints by pin: [join [lmap {kind count} $sram_pins { format "%s %d" $kind $count }] {, }]"
}
if {[dict size $scan_copies]} {
  puts "scan endpoints by the gates of launch and capture:"
  dict for {copy entry} $scan_copies {
    lassign $entry count skew
    puts [format "  %-10s %6d paths, mean skew %.1f ps" $copy $count [expr {$skew / $count}]]
  }
}

# CHECKS
set status 0
if {[llength $untimed]} {
  puts "endpoints without a hold path: [llength $untimed], first [lindex $untimed 0]"
}
if {[llength $dangling]} {
  puts "hold cells driving no endpoint: [llength $dangling], first [lindex $dangling 0]"
  set status 1
}
# The repair's own count, from its log lines, must match the cells found in the layout.
if {[info exists ::env(REPAIR_LOGS)]} {
  set inserted 0
  foreach log $::env(REPAIR_LOGS) {
    set handle [open $log]
    foreach line [split [read $handle] \n] {
      if {[regexp {Inserted (\d+) hold buffers} $line -> count]} {
        incr inserted $count
      }
    }
    close $handle
  }
  puts "hold buffers inserted by the repair, from its logs: $inserted"
  if {$inserted != [llength $hold_cells]} {
    puts "hold_cells: FAIL, the layout holds [llength $hold_cells] hold cells and the logs name $inserted"
    exit 1
  }
}
if {$status} {
  puts "hold_cells: FAIL, hold cells without an endpoint"
  exit 1
}
puts "hold_cells: PASS, [llength $hold_cells] hold cells, each with its endpoints"
