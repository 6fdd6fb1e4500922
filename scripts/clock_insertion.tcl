set release_tied_gates 1
source scripts/read_layout.tcl

set limit 380.0                                 ;# ps, at SS
set clock [get_clocks clk]
set edge [sta::time_ui_sta 0]

# LATENCY AT EACH SINK
# Late rising arrival, with the derates
sta::find_timing 1
set latencies {}
foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  set sram [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters}]
  lappend latencies [list [expr {[sta::time_sta_ui [$path arrival]] - $edge}] [get_full_name $pin] $sram]
}
if {[llength $latencies] < 1} {
  error "no register on clk"
}

# REPORT
set sorted [lsort -real -index 0 $latencies]
set total 0.0
foreach entry $sorted {
  set total [expr {$total + [lindex $entry 0]}]
}
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
puts [format "clock insertion delay at %s: %d sinks, earliest %.1f ps (%s), mean %.1f ps, latest %.1f ps (%s)" \
  $corner [llength $sorted] $earliest $earliest_pin [expr {$total / [llength $sorted]}] $latest $latest_pin]

set registers {}
foreach entry $sorted {
  if {![lindex $entry 2]} {
    lappend registers [lindex $entry 0]
  }
}
puts [format "registers alone: %d, from %.1f to %.1f ps" [llength $registers] [lindex $registers 0] [lindex $registers end]]

# Spare flops hang on the clock of a register gate, ahead of it
set spares [lsearch -all -inline -index 1 $sorted spare_*]
if {[llength $spares]} {
  puts [format "spare flops (spare_*) among the sinks: %d, from %.1f to %.1f ps" [llength $spares] \
    [lindex $spares 0 0] [lindex $spares end 0]]
} else {
  puts "spare flops (spare_*) among the sinks: 0"
}

if {$latest > $limit} {
  puts [format "FAIL clock insertion delay %.1f ps over %.0f ps" $latest $limit]
  exit 1
}
puts [format "PASS clock insertion delay %.1f ps, limit %.0f ps" $latest $limit]
