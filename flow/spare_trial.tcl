source flow/common.tcl
source flow/settings_back.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/spare/layout"}]
set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "build/spare_trial/layout"}]
file mkdir $trial_dir
read_db $start_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/eco_$corner.spef
}

proc require {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    error "spare trial: $text"
  }
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc endpoint_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  require {[llength $paths]} "no $delay path to [get_full_name $pin] at $corner"
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

# SNAPSHOT
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}

# GROUP
# The group whose cells lie nearest the core's centre, on average
set core [$block getCoreArea]
set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
set members {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> number]} {
    dict lappend members $number $inst
  }
}
set group {}
set best_distance inf
dict for {number cells} $members {
  set xs {}
  set ys {}
  foreach inst $cells {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set distance [expr {hypot($x - $core_x, $y - $core_y)}]
  if {$distance < $best_distance} {
    set best_distance $distance
    set group $number
    set group_x $x
    set group_y $y
  }
}
require {$group ne ""} "no spare group in $start_dir"
puts [format "spare trial: group %s at %.2f %.2f um, %.1f um from the core's centre" $group \
  [expr {$group_x / 1000.0}] [expr {$group_y / 1000.0}] [expr {$best_distance / 1000.0}]]

set tie [$block findNet spare_g${group}_low]
require {$tie ne "NULL"} "no tie net spare_g${group}_low"
foreach kind {inv_0 inv_1 buf2_0} {
  set spare($kind) [$block findInst spare_g${group}_$kind]
  require {$spare($kind) ne "NULL"} "no spare spare_g${group}_$kind"
  foreach iterm [$spare($kind) getITerms] {
    if {[$iterm isOutputSignal]} {
      require {[$iterm getNet] eq "NULL"} "spare_g${group}_$kind is used already"
    } elseif {[$iterm isInputSignal]} {
      require {[$iterm getNet] eq $tie} "spare_g${group}_$kind/[[$iterm getMTerm] getName] is off its tie net"
    }
  }
}

# REGISTERS
# The two core-clock registers nearest the group whose D input keeps this much setup slack, so that
# two inverters or a buffer ahead of it cannot cause a miss
set setup_floor 100                            ;# ps
set candidates {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [$inst getName]]} continue
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$inst isDoNotTouch]} continue
  lassign [centre_of $inst] x y
  lappend candidates [list [expr {abs($x - $group_x) + abs($y - $group_y)}] $inst]
}
set registers {}
set data_nets {}
foreach entry [lsort -real -index 0 $candidates] {
  lassign $entry distance inst
  set net [[$inst findITerm D] getNet]
  if {$net in $data_nets} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [regexp {^TIE} [master_of $driver]]} continue
  set pin [get_pins [$inst getName]/D]
  set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
  if {$clocks ne "clk"} continue
  set setup [get_property $pin slack_max]
  if {$setup < $setup_floor} continue
  lappend registers $inst
  lappend data_nets $net
  puts [format "spare trial: register %s, %.1f um from the group, setup slack %.1f ps" [$inst getName] \
    [expr {$distance / 1000.0}] $setup]
  if {[llength $registers] == 2} break
}
require {[llength $registers] == 2} "fewer than two registers with $setup_floor ps of setup slack"
lassign $registers inverted_register delayed_register
set endpoints [lmap inst $registers {get_pins [$inst getName]/D}]

set before {}
foreach pin $endpoints {
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      dict set before [get_full_name $pin] $corner $side [endpoint_slack $pin $delay $corner]
    }
  }
}

# EDITS
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Cleared on the used spares and their tie net, because the database refuses to rewire a flagged cell
$tie setDoNotTouch 0
foreach kind {inv_0 inv_1 buf2_0} {
  $spare($kind) setDoNotTouch 0
  foreach iterm [$spare($kind) getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

# Double inversion ahead of the first register
set data_pin [$inverted_register findITerm D]
set data_net [$data_pin getNet]
$data_pin disconnect
[$spare(inv_0) findITerm A] connect $data_net
set inverted_net [odb::dbNet_create $block trial_data_inverted]
require {$inverted_net ne "NULL"} "net trial_data_inverted exists"
[$spare(inv_0) findITerm Y] connect $inverted_net
[$spare(inv_1) findITerm A] connect $inverted_net
set restored_net [odb::dbNet_create $block trial_data_restored]
require {$restored_net ne "NULL"} "net trial_data_restored exists"
[$spare(inv_1) findITerm Y] connect $restored_net
$data_pin connect $restored_net

# Hold delay ahead of the second register
set data_pin [$delayed_register findITerm D]
set data_net [$data_pin getNet]
$data_pin disconnect
[$spare(buf2_0) findITerm A] connect $data_net
set delayed_net [odb::dbNet_create $block trial_data_delayed]
require {$delayed_net ne "NULL"} "net trial_data_delayed exists"
[$spare(buf2_0) findITerm Y] connect $delayed_net
$data_pin connect $delayed_net

# UNCHANGED CELLS AND NETS
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend changed "$name added"
  } elseif {[list [master_of $inst] [$inst getLocation] [$inst getOrient]] ne [dict get $cells_before $name]} {
    lappend changed "$name moved or resized"
  }
}
require {![llength $changed] && [llength [$block getInsts]] == [dict size $cells_before]} \
  "cells changed: [lrange $changed 0 9]"
set planned [lsort [concat [list [$tie getName]] [lmap net [concat $data_nets $inverted_net $restored_net $delayed_net] {$net getName}]]]
set rewired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend rewired $name
  }
}
require {[lsort $rewired] eq $planned} "nets rewired: [lsort $rewired], planned: $planned"
puts "spare trial: [llength $rewired] nets rewired: [lsort $rewired]"

# ROUTE
foreach name $rewired {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration -output_drc $trial_dir/trial_drc.rpt -verbose 1
set markers 0
if {[file exists $trial_dir/trial_drc.rpt]} {
  set report [open $trial_dir/trial_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "spare trial: $markers router DRC markers"
require {$markers == 0} "$markers router DRC markers, see $trial_dir/trial_drc.rpt"

# The used spares and the tie net of the group's other spares are flagged again, as on the base
$tie setDoNotTouch 1
foreach kind {inv_0 inv_1 buf2_0} {
  $spare($kind) setDoNotTouch 1
}

# VIEWS
# Extraction drops the router's patches, so the database and its views are written first
write_db $trial_dir/7_eco.odb
write_def $trial_dir/eco.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![llength [get_lib_cells -quiet */$master]]} {
    dict set physical_cells $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $trial_dir/eco.v
file copy -force $start_dir/scan_chains.txt $trial_dir/scan_chains.txt
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $trial_dir/eco_$corner.spef
  read_spef -corner $corner $trial_dir/eco_$corner.spef
}

# TIMING
set misses {}
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    require {[llength $paths]} "no $side path at $corner"
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "spare trial: worst %s slack %.1f ps at %s" $side $worst $corner]
    if {$worst < 0} {
      lappend misses "$side by [expr {-$worst}] ps at $corner"
    }
  }
}
set report [open $trial_dir/trial_endpoints.rpt w]
puts $report [format "%-60s %-5s %-5s %8s %8s" endpoint side corner before after]
foreach pin $endpoints {
  set name [get_full_name $pin]
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      set after [endpoint_slack $pin $delay $corner]
      set line [format "%-60s %-5s %-5s %8.1f %8.1f" $name $side $corner [dict get $before $name $corner $side] $after]
      puts $report $line
      puts "spare trial: $line"
      if {$after < 0} {
        lappend misses "$side at $name by [expr {-$after}] ps at $corner"
      }
    }
  }
}
close $report
require {![llength $misses]} "timing missed: $misses"

# Constraints as in the functional mode, with scan_en held, for the electrical check
set ::flow_scan_free 0
read_sdc $func_sdc
report_check_types -max_slew -max_capacitance -violators > $trial_dir/trial_electrical.rpt
set electrical [open $trial_dir/trial_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
require {$violations == 0} "$violations slew or load violations, see $trial_dir/trial_electrical.rpt"
check_antennas -report_file $trial_dir/trial_antennas.rpt

# REPORTS
set report [open $trial_dir/trial_changes.rpt w]
puts $report "group $group, tie net [$tie getName]"
puts $report "  [$spare(inv_0) getName] [master_of $spare(inv_0)] and [$spare(inv_1) getName] [master_of $spare(inv_1)] ahead of [$inverted_register getName]/D"
puts $report "  [$spare(buf2_0) getName] [master_of $spare(buf2_0)] ahead of [$delayed_register getName]/D"
puts $report "nets routed again [llength $rewired]"
foreach name [lsort $rewired] {
  puts $report "  net $name"
}
puts $report "router DRC markers $markers"
close $report
report_worst_slack -max > $trial_dir/trial_slack.rpt
report_worst_slack -min >> $trial_dir/trial_slack.rpt
report_tns >> $trial_dir/trial_slack.rpt
foreach pin $endpoints {
  report_checks -to $pin -path_delay min_max >> $trial_dir/trial_slack.rpt
}
