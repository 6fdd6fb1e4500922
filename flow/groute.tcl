source flow/common.tcl
source flow/settings_back.tcl
read_db $build_dir/3_cts.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model

# LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $groute_iterations \
  -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# TIMING REPAIR
# The routes change the wire estimates, so setup and hold are repaired once more and the
# moved and new cells are routed again in one incremental round
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion_repair.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is a guard that finds nothing. The
# library has no diode cell either, so a repair could only use metal bridges.
set antenna_nets [check_antennas -report_file $report_dir/groute_antennas.rpt]
if {$antenna_nets > 0} {
  repair_antennas -ratio_margin 10 -jumper_only
  check_antennas -report_file $report_dir/groute_antennas.rpt
}

# REPORTS
estimate_parasitics -global_routing
check_placement -verbose
report_clock_skew > $report_dir/groute_skew.rpt
report_clock_skew -hold >> $report_dir/groute_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/groute_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/groute_hold.rpt
report_wns > $report_dir/groute_slack.rpt
report_tns >> $report_dir/groute_slack.rpt
report_worst_slack -min >> $report_dir/groute_slack.rpt
report_design_area >> $report_dir/groute_slack.rpt

write_stage 4_groute
