set release_tied_gates 1
source scripts/read_layout.tcl
source flow/cts_register_gates.tcl

set listed_count [expr {[info exists ::env(LISTED)] ? $::env(LISTED) : 8}]
set block [ord::get_db_block]
set micron [$block getDefUnits]

# Rising arrival at a pin, midway between early and late, with the derates
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "port_skew: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# CLOCK PINS BY NAME
# The mean is taken over every register of the clock. SRAMs and clock gates are no registers here.
sta::find_timing 1
set clock_pin [dict create]
set clock_of [dict create]
set clock_mean [dict create]
foreach clock [all_clocks] {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in $macro_masters || [string match ICG* $master]} continue
    dict set clock_pin [get_full_name $pin] $pin
    dict set clock_of [get_full_name $pin] [get_name $clock]
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  if {$count} {
    dict set clock_mean [get_name $clock] [list [expr {$total / $count}] $count]
  }
}

# Placement distance from one cell or port to the next, in um
proc location {pin} {
  set name [get_full_name $pin]
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    set box [$bterm getBBox]
  } else {
    set inst [$::block findInst [string map {[ \\[ ] \\]} [get_full_name [get_cells -of_objects $pin]]]]
    if {$inst eq "NULL"} {
      error "port_skew: no instance for $name"
    }
    set box [$inst getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {from to} {
  lassign [location $from] x1 y1
  lassign [location $to] x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::micron)}
}

# Clock path of a register, from the port: one row per cell, with the wire from its output onwards
proc clock_path {pin} {
  set rows {}
  set sink $pin
  for {set level 0} {$level < 40} {incr level} {
    set net [get_nets -of_objects $sink]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set fanout [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {[llength $driver] != 1} {
      lappend rows [list port [get_full_name $net] 0.0 [arrival $sink] $fanout 0.0]
      break
    }
    set cell [get_cells -of_objects $driver]
    set wire [expr {[arrival $sink] - [arrival $driver]}]
    set input {}
    foreach entry [get_pins -of_objects $cell -filter "direction == input"] {
      if {$input eq "" || [get_property $entry lib_pin_name] eq "CLK"} {
        set input $entry
      }
    }
    if {$input eq ""} {
      error "port_skew: no clock input on [get_full_name $cell]"
    }
    lappend rows [list [get_property $cell ref_name] [get_full_name $cell] \
      [expr {[arrival $driver] - [arrival $input]}] $wire $fanout [distance_um $driver $sink]]
    set sink $input
  }
  lreverse $rows
}

# PORT REGISTERS
# The flow's own set (flow/cts_register_gates.tcl): registers reached from an input port, or reaching
# an output port, through logic alone, scan enable and clocks aside.
set arrivals [dict create]
foreach inst [port_registers] {
  set name [string map {\\ ""} [$inst getName]]/CLK
  if {![dict exists $clock_pin $name]} {
    puts "port_skew: FAIL, port register $name has no clock"
    exit 1
  }
  dict lappend arrivals [dict get $clock_of $name] [list [arrival [dict get $clock_pin $name]] $name]
}
if {![dict exists $arrivals clk]} {
  puts "port_skew: FAIL, no port register on clk"
  exit 1
}

# REPORT
puts [format "clock arrival at the port registers, %s, %s, %s" $corner [file tail $::env(DEF)] \
  [expr {[info exists ::env(SPEF)] ? [file tail $::env(SPEF)] : "estimated wires"}]]
puts "arrivals midway between early and late; skew is the largest distance from the mean of all registers"
puts [format "%-9s %9s %8s %9s %8s %8s %8s  %s" clock registers "all regs" "mean ps" "min ps" "max ps" "skew ps" "furthest from the mean"]
foreach clock [dict keys $arrivals] {
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  lassign [dict get $clock_mean $clock] mean register_count
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set furthest [expr {$latest - $mean >= $mean - $earliest ? $latest_pin : $earliest_pin}]
  puts [format "%-9s %9d %8d %9.1f %8.1f %8.1f %8.1f  %s" $clock [llength $sorted] $register_count $mean $earliest $latest \
    [expr {max($latest - $mean, $mean - $earliest)}] $furthest]
  dict set extremes $clock [list $earliest_pin $latest_pin $mean]
}

# REGISTERS BY THEIR CLOCK DRIVER
puts ""
puts "port registers on clk by the cell that drives their clock pin"
puts [format "%-22s %9s %8s %8s  %s" master registers "min ps" "max ps" driver]
set drivers [dict create]
foreach entry [dict get $arrivals clk] {
  lassign $entry value name
  set pin [dict get $clock_pin $name]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  dict lappend drivers [get_full_name $driver] $value
  dict set driver_master [get_full_name $driver] [get_property $driver ref_name]
}
set rows {}
dict for {driver values} $drivers {
  set values [lsort -real $values]
  lappend rows [list [lindex $values end] [lindex $values 0] [llength $values] $driver \
    [dict get $driver_master $driver]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$listed_count - 1}]] {
  lassign $row latest earliest count driver master
  puts [format "%-22s %9d %8.1f %8.1f  %s" $master $count $earliest $latest $driver]
}
if {[llength $rows] > $listed_count} {
  puts "  ([expr {[llength $rows] - $listed_count}] more drivers, earlier)"
}

# CLOCK PATHS OF THE LATEST AND EARLIEST
lassign [dict get $extremes clk] earliest_pin latest_pin mean
foreach {label name} [list latest $latest_pin earliest $earliest_pin] {
  set rows [clock_path [dict get $clock_pin $name]]
  puts ""
  puts [format "%s port register on clk: %s at %.1f ps (mean %.1f), %d levels" $label $name \
    [arrival [dict get $clock_pin $name]] $mean [expr {[llength $rows] - 1}]]
  puts [format "  %-22s %8s %8s %7s %8s  %s" master "cell ps" "wire ps" fanout "dist um" cell]
  set cell_total 0.0
  set wire_total 0.0
  foreach row $rows {
    lassign $row master cell cell_delay wire_delay fanout length
    set cell_total [expr {$cell_total + $cell_delay}]
    set wire_total [expr {$wire_total + $wire_delay}]
    puts [format "  %-22s %8.1f %8.1f %7d %8.1f  %s" $master $cell_delay $wire_delay $fanout $length $cell]
  }
  puts [format "  %-22s %8.1f %8.1f" total $cell_total $wire_total]
}
puts "port_skew: measured [llength [dict get $arrivals clk]] port registers on clk"
