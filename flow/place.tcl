source flow/common.tcl
read_db $build_dir/1_floorplan.odb
read_constraints
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl
global_placement -incremental -density $place_density

# REPAIR
buffer_ports
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement
write_stage 2_place

# REPORTS
estimate_parasitics -placement
report_design_area > $report_dir/2_place_area.rpt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {fanout capacitance slew} -digits 1 > $report_dir/2_place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report_dir/2_place_hold.rpt
report_worst_slack -max > $report_dir/2_place_slack.rpt
report_tns >> $report_dir/2_place_slack.rpt
report_worst_slack -min >> $report_dir/2_place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/2_place_electrical.rpt

# Cells by threshold flavour, taps aside
array set flavour_count {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    incr flavour_count($vt)
  }
}
set total [expr {$flavour_count(L) + $flavour_count(R) + $flavour_count(SL)}]
set report [open $report_dir/2_place_vt.rpt w]
foreach vt $vt_flavours {
  puts $report [format "%-4s %7d cells %5.1f%%" $vt $flavour_count($vt) [expr {100.0 * $flavour_count($vt) / $total}]]
}
close $report

# Failing setup endpoints by the units that launch and capture them
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {/} $name]} {
    return top
  }
  return port
}
set groups {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 0.0 $slack]
  }
  lassign [dict get $groups $key] count total worst
  dict set groups $key [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}
set summary [open $report_dir/2_place_units.rpt w]
puts $summary [format "%-36s %10s %12s %10s" "from -> to" endpoints "tns (ps)" "wns (ps)"]
foreach entry [lsort -real -index 2 [lmap {key value} $groups { list $key {*}$value }]] {
  lassign $entry key count total worst
  puts $summary [format "%-36s %10d %12.1f %10.1f" $key $count $total $worst]
}
close $summary

# CONGESTION
global_route -allow_congestion -congestion_report_file $report_dir/2_place_congestion.rpt -verbose
