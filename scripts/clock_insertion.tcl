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

# SPARES
# Spare flops wait off the tree with their clock on a tie cell, until a fix connects one
set spare_flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  incr spare_flops $tied
}
puts "spare flops (spare_*) with a tied clock: $spare_flops, not sinks"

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

if {$latest > $limit} {
  puts [format "FAIL clock insertion delay %.1f ps over %.0f ps" $latest $limit]
  exit 1
}
puts [format "PASS clock insertion delay %.1f ps, limit %.0f ps" $latest $limit]
