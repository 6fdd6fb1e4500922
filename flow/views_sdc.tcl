source flow/views_corner.tcl
set mode $::env(MODE)
set source_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
read_sdc $source_sdc

# REFERENCE ARRIVALS
# The constraints count each clock's port budgets from the register nearest its mean arrival.
# An input delay takes that register's late arrival for setup and its early one for hold, and an
# output delay the other way round.
set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  if {[llength $words] != 4} {
    error "views_sdc: $name has no reference register, so the tree is missing"
  }
  set pin [lindex $words 3]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals $name [list [get_full_name $pin] $early $late [mean_clock_arrival $name]]
  puts [format "views_sdc: %s from %s, early %.3f late %.3f ps" $name [get_full_name $pin] $early $late]
}

# REPLAY
# The mode's constraints run again in an interpreter of their own, where each command writes itself
# out with its objects as queries. Comments between commands are kept.
set sdc_file $view_dir/${design_name}_${mode}_[string tolower $tag].sdc
set sdc [open $sdc_file w]
puts $sdc "# $design_name, $mode mode at $tag, from $source_sdc on the routed layout"
puts $sdc "set_units -time ps -capacitance fF"

proc sdc_line {words} {
  join [lmap word $words {if {[string match {\[*\]} $word]} {set word} else {list $word}}]
}

proc write_command {command args} {
  puts $::sdc [sdc_line [list $command {*}$args]]
}

# A list of names goes into one pair of braces, as a person would write it
proc write_query {query args} {
  set words [lmap word $args {
    if {[llength $word] > 1 || [regexp {[][$]} $word]} {string cat "{" [join $word] "}"} else {set word}
  }]
  return "\[[join [list $query {*}$words]]\]"
}

# The file that the constraints source measures the arrivals and propagates the clocks. The hand-off
# file gets the arrivals as numbers and the propagated clocks as a command in its place.
proc write_sourced {args} {
  puts $::sdc "# Clocks are timed through the built tree"
  puts $::sdc "set_propagated_clock \[all_clocks\]"
}

proc write_reference {clock} {
  lassign [dict get $::arrivals $clock] pin early late mean
  puts $::sdc "# The delays below include the arrival of $clock at $::tag at $pin,"
  puts $::sdc [format "# the register nearest its mean arrival of %.3f ps, which is %.3f ps early and %.3f ps late." \
    $mean $early $late]
  return [list -clock $clock -reference_pin $clock]
}

proc write_port_delay {direction args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at < 0} {
    write_command set_${direction}_delay {*}$args
    return
  }
  set clock [lindex $args $at+1]
  set args [lreplace $args $at $at+1]
  set value [lindex $args end-1]
  if {![string is double -strict $value] || ("-max" in $args) == ("-min" in $args)} {
    error "views_sdc: set_${direction}_delay $args needs one number and one of -max and -min"
  }
  lassign [dict get $::arrivals $clock] pin early late
  set arrival [expr {($direction eq "input") == ("-max" in $args) ? $late : $early}]
  set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
  write_command set_${direction}_delay {*}[lreplace $args end-1 end-1 [format %.3f $delay]]
}

set replay [interp create]
# The constraints read the flow's settings from globals (scan chains on ring_clk), and a new
# interpreter starts without them
foreach setting {scan_ring_chains} {
  if {[info exists ::$setting]} {
    $replay eval [list set ::$setting [set ::$setting]]
  }
}
# A bus index such as scan_in[$chain] stays a name, as in the constraints' own reader
$replay eval {
  proc unknown {args} {
    if {[llength $args] == 1 && [string is integer -strict [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    error "invalid command name \"[lindex $args 0]\""
  }
}
foreach command {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
    set_load set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups} {
  $replay alias $command write_command $command
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks} {
  $replay alias $query write_query $query
}
$replay alias set_input_delay write_port_delay input
$replay alias set_output_delay write_port_delay output
$replay alias at_mean_arrival write_reference
$replay alias source write_sourced

set handle [open $source_sdc]
set text [read $handle]
close $handle
set chunk ""
foreach line [split [string trimright $text] \n] {
  append chunk $line \n
  if {![info complete $chunk]} continue
  set trimmed [string trim $chunk]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    puts -nonewline $sdc $chunk
  } else {
    $replay eval $chunk
  }
  set chunk ""
}
close $sdc
puts "views_sdc: wrote $sdc_file"
