source flow/common.tcl
source flow/settings_back.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/eco"}]
file mkdir $eco_dir
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own extraction where it is given (SPEF_SLOW, SPEF_FAST), else that of the final stage
foreach corner {slow fast} {
  set variable SPEF_[string toupper $corner]
  set spef [expr {[info exists ::env($variable)] ? $::env($variable) : "$build_dir/final_$corner.spef"}]
  read_spef -corner $corner $spef
}
report_wns > $eco_dir/eco_before.rpt
report_tns >> $eco_dir/eco_before.rpt
report_worst_slack -min >> $eco_dir/eco_before.rpt

# HELPERS
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}

# One path comes back for each path group, in no order of slack, so the least is taken
proc worst_slack {side} {
  set worst 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# SNAPSHOT
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set cells_before [$inst getName] [cell_state $inst]
  }
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# REPAIR
# Only a side that misses (hold: by the ECO margin) is repaired, so that a design which meets comes
# back unchanged
global_route -start_incremental
if {[worst_slack max] < 0} {
  repair_timing -setup -setup_margin $setup_slack_margin
}
# A grade with vt_swap_margin set buys setup margin here, on the extracted wires, by threshold swaps
# alone. They keep every footprint and so the utilization. The last gasp is left out, because it
# copies clock-tree buffers.
if {[info exists vt_swap_margin] && [worst_slack max] < $vt_swap_margin} {
  repair_timing -setup -setup_margin $vt_swap_margin -sequence vt_swap -skip_last_gasp
}
if {[worst_slack min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin
}

# Only new and resized cells may move in legalization; the others are locked around it
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net loses its wires when its pins changed, or when one of its cells moved or changed size
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength [dict keys $touched]] nets to route again"
global_route -end_incremental

# ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration -output_drc $eco_dir/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose

# VIEWS
write_db $eco_dir/7_eco.odb
write_def $eco_dir/eco.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![llength [get_lib_cells -quiet */$master]]} {
    dict set physical_cells $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $eco_dir/eco.v

# REPORTS
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $eco_dir/eco_$corner.spef
  read_spef -corner $corner $eco_dir/eco_$corner.spef
}
report_wns > $eco_dir/eco_after.rpt
report_tns >> $eco_dir/eco_after.rpt
report_worst_slack -min >> $eco_dir/eco_after.rpt
report_checks -path_delay max -group_path_count 5 >> $eco_dir/eco_after.rpt
report_checks -path_delay min -group_path_count 5 >> $eco_dir/eco_after.rpt
