source flow/common.tcl
source flow/settings_back.tcl
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# VIEWS
# Extraction drops the router's patches, so the database and its views are written first
write_db $build_dir/6_final.odb
write_def $build_dir/final.def
# Taps and fillers have no timing view and stay out of the netlist
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![llength [get_lib_cells -quiet */$master]]} {
    dict set physical_cells $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $build_dir/final.v

# PARASITICS
# ASAP7 has one set of extraction rules, so both corners get the same file under their own name
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $build_dir/final_$corner.spef
  read_spef -corner $corner $build_dir/final_$corner.spef
}

# REPORTS
foreach corner {slow fast} {
  set report $report_dir/final_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew cap fanout} > $report
  report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {slew cap fanout} >> $report
  report_clock_skew -scenes $corner >> $report
  report_clock_skew -hold -scenes $corner >> $report
  report_clock_latency -scenes $corner >> $report
}
report_wns > $report_dir/final_slack.rpt
report_tns >> $report_dir/final_slack.rpt
report_worst_slack -max >> $report_dir/final_slack.rpt
report_worst_slack -min >> $report_dir/final_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/final_slack.rpt
report_design_area >> $report_dir/final_slack.rpt
