source flow/common.tcl
source flow/settings_back.tcl
read_db $build_dir/4_groute.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration -output_drc $report_dir/route_drc.rpt -verbose 1

# Extraction drops the router's patches, so the database and DEF are written first
write_stage 5_route

# REPORTS
check_antennas -report_file $report_dir/route_antennas.rpt
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/route_hold.rpt
report_wns > $report_dir/route_slack.rpt
report_tns >> $report_dir/route_slack.rpt
report_worst_slack -min >> $report_dir/route_slack.rpt
report_clock_skew >> $report_dir/route_slack.rpt
report_clock_latency -scenes slow >> $report_dir/route_slack.rpt
