source scripts/read_layout.tcl

set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 10}]

# Family of a path end: its first two unit levels (u_*), as scripts/path_families.tcl names them
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    if {[string match {clockgate$*} $name]} {
      return "register gate"
    }
    if {[llength [get_ports -quiet [lindex [split $name /] 0]]]} {
      return port
    }
    return top
  }
  set units [lsearch -all -inline -regexp [lrange $parts 0 end-1] {^u_}]
  if {[llength $units] == 0} {
    return top
  }
  join [lrange $units 0 1] .
}

sta::find_timing 1
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $path_count} {
  puts "worst_paths: FAIL, [llength $ends] setup paths found, $path_count asked"
  exit 1
}

# Names first: a later query can start a new search and free the path ends
set rows {}
foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
  # The launching register's output follows its clock pin; a path from a port starts at the port
  set points [lreverse [[$end path] pins]]
  set start [get_full_name [lindex $points 0]]
  foreach point [lrange $points 0 end-1] next [lrange $points 1 end] {
    if {[get_property $point is_port] || [get_property $point lib_pin_name] ni {CLK clk}} continue
    set master [get_property [get_cells -of_objects $point] ref_name]
    if {![regexp {^(SDF|DFF)} $master] && $master ni $macro_masters} continue
    set start [get_full_name $next]
    break
  }
  lappend rows [list [sta::time_sta_ui [$end slack]] $start [get_full_name [$end pin]]]
}

puts [format "worst setup paths at %s, %s, %s" $corner [file tail $::env(DEF)] \
  [expr {[info exists ::env(SPEF)] ? [file tail $::env(SPEF)] : "estimated wires"}]]
puts [format "%4s %8s  %-28s %s" rank "slack ps" family "startpoint -> endpoint"]
set rank 0
foreach row $rows {
  lassign $row slack start stop
  puts [format "%4d %8.1f  %-28s %s -> %s" [incr rank] $slack "[unit_of $start] -> [unit_of $stop]" $start $stop]
}
puts [format "worst_paths: %d paths, worst setup slack %.1f ps" [llength $rows] [lindex $rows 0 0]]
