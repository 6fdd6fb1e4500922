# The worst setup paths of a layout at SS, grouped by the units that launch and capture them, for the
# fast grade's plan (doc/spec.rst, Release 2.0). Each path is written with its slack, its logic depth
# (cells between the launching register or port and the endpoint) and the clock arrival at its
# launching and capturing register. Endpoints below 0 ps and below +20 ps are counted.
# DEF, optional SPEF (else wires are estimated from the placement), IDEAL_CLOCKS=1 before the tree,
# PATHS (default 40), REPORT (the file written).
source scripts/read_layout.tcl

set path_count [expr {[info exists ::env(PATHS)] ? $::env(PATHS) : 40}]
if {![info exists ::env(REPORT)]} {
  error "no REPORT file given"
}
set report_file $::env(REPORT)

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

# Clock arrival at the launching and at the capturing register: the two 'clock network delay' lines
# of the path's own report (late for launch, early for capture); 0 for a port or ideal clocks
proc clock_arrivals {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set delays [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
  if {[llength $delays] != 4} {
    error "path_families: no launch and capture clock delay in the report of [get_full_name [get_property $end endpoint]]:\n$text"
  }
  list [lindex $delays 1] [lindex $delays 3]
}

sta::find_timing 1
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 20 \
  -sort_by_slack]
set below_zero 0
set below_margin 0
set families {}
foreach end $ends {
  set slack [get_property $end slack]
  if {$slack < 0} {
    incr below_zero
  }
  if {$slack < 20} {
    incr below_margin
  }
  set key "[unit_of [get_full_name [get_property $end startpoint]]] -> [unit_of [get_full_name [get_property $end endpoint]]]"
  if {![dict exists $families $key]} {
    dict set families $key [list 0 $slack]
  }
  lassign [dict get $families $key] count worst
  dict set families $key [list [incr count] [expr {min($worst, $slack)}]]
}

set out [open $report_file w]
puts $out "# worst setup paths at SS: [file tail $::env(DEF)]"
puts $out [format "# parasitics: %s; clocks: %s" \
  [expr {[info exists ::env(SPEF)] ? [file tail $::env(SPEF)] : "estimated from the placement"}] \
  [expr {$::clock_tree_built ? "propagated through the tree" : "ideal"}]]
puts $out "endpoints below 0 ps: $below_zero"
puts $out "endpoints below +20 ps: $below_margin"
puts $out ""
puts $out [format "%-44s %9s %10s" "family (launch -> capture)" endpoints "worst ps"]
foreach entry [lsort -real -index 2 [lmap {key value} $families { list $key {*}$value }]] {
  lassign $entry key count worst
  puts $out [format "%-44s %9d %10.1f" $key $count $worst]
}
puts $out ""
puts $out [format "%4s %8s %5s %8s %8s  %s" rank "slack" depth launch capture "startpoint -> endpoint"]
set rank 0
set worst_ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
foreach end [lrange $worst_ends 0 [expr {$path_count - 1}]] {
  incr rank
  set start [get_property $end startpoint]
  set stop [get_property $end endpoint]
  set cells {}
  foreach point [get_property $end points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell ne "" && [lsearch -exact $cells [get_full_name $cell]] < 0} {
      lappend cells [get_full_name $cell]
    }
  }
  # The launching register and the capturing cell are not logic levels
  set depth [expr {max(0, [llength $cells] - 2)}]
  lassign [clock_arrivals $end] launch capture
  puts $out [format "%4d %8.1f %5d %8.1f %8.1f  %s -> %s" $rank [get_property $end slack] $depth \
    $launch $capture [get_full_name $start] [get_full_name $stop]]
}
close $out
puts "path_families: wrote $report_file ($below_zero endpoints below 0 ps, $below_margin below +20 ps)"
