# Power of each instance on a simulated run, at the typical corner unless CORNER is set: the
# project's own power run, for the breakdown by group (scripts/power_breakdown.py).
# Reads DEF (and SPEF, else wires estimated from the placement) through scripts/read_layout.tcl, and
# the run's activity from ACTIVITY_DIR/RUN.saif. Writes ACTIVITY_DIR/RUN_instances.tsv with one row
# an instance: name, cell, internal, switching, leakage and total power in W. A second pass holds
# every register pin but the clock still and writes the registers' clock-pin power alone to
# ACTIVITY_DIR/RUN_clock_pins.tsv.
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) TT
}
source scripts/read_layout.tcl

set run $::env(RUN)
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : "$build_dir/activity"}]
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "bzura_activity/bench/dut"}]
if {![file isfile $activity_dir/$run.saif]} {
  error "no activity file $activity_dir/$run.saif"
}
read_saif -scope $scope $activity_dir/$run.saif

# report_power -instances gives one line an instance: internal, switching, leakage, total, name
proc write_table {cells path} {
  set file $path.rpt
  report_power -instances $cells -digits 12 > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set table [open $path w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  set rows 0
  foreach line [split $text \n] {
    if {[regexp {^\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(\S+)\s*$} $line -> internal switching leakage total name]} {
      set cell [get_property [get_cells $name] ref_name]
      puts $table [join [list [string map {\\ {}} $name] $cell $internal $switching $leakage $total] \t]
      incr rows
    }
  }
  close $table
  if {$rows != [llength $cells]} {
    error "power_instances: $rows rows read for [llength $cells] instances in $path"
  }
  puts "power_instances: $rows instances in $path"
}

set cells {}
set registers {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|TAPCELL)} $master]} continue
  lappend cells $cell
  if {[regexp {^(SDF|DFF)} $master]} {
    lappend registers $cell
  }
}
write_table $cells $activity_dir/${run}_instances.tsv

# CLOCK PINS
# Every register pin but CLK held still; what the registers then draw is their clock pins' part
set still {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output} && ![string match */CLK [get_full_name $pin]]} {
      lappend still $pin
    }
  }
}
set_power_activity -pins $still -activity 0 -duty 0
write_table $registers $activity_dir/${run}_clock_pins.tsv
