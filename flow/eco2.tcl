source flow/common.tcl
source flow/settings_back.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/spare/layout"}]
set eco2_dir [expr {[info exists ::env(ECO2_DIR)] ? $::env(ECO2_DIR) : "build/eco2/layout"}]
file mkdir $eco2_dir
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
    error "eco2: $text"
  }
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  require {$inst ne "NULL"} "no cell $name"
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  require {$iterm ne "NULL"} "[$inst getName] has no pin $pin"
  set net [$iterm getNet]
  require {$net ne "NULL"} "[$inst getName]/$pin has no net"
  return $net
}

proc driver_of {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  return $drivers
}

proc inputs_on {net} {
  lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }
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

# RESULT BITS
# q is the QN net of a post unit's result register. b is the output of the inverter on q, which
# bits 0 to 7 have.
foreach unit {even odd} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set register [find_inst "u_cnn.u_spine.u_post_${unit}_score.result\[$bit\]\$_DFFE_PP_"]
    set q($unit,$bit) [pin_net $register QN]
    if {$bit > 7} continue
    set inverters {}
    foreach iterm [inputs_on $q($unit,$bit)] {
      if {[string match INV* [master_of [$iterm getInst]]]} {
        lappend inverters [$iterm getInst]
      }
    }
    require {[llength $inverters] == 1} "$unit result\[$bit\] has [llength $inverters] inverters on QN"
    set b($unit,$bit) [pin_net [lindex $inverters 0] Y]
  }
}

# CUT PINS
# The gate in front of the bit-0 score registers of each unit, whose input from b0 moves to the fix
set score_registers [dict create even {0 20 40} odd {10 30}]
dict for {unit indices} $score_registers {
  set gates {}
  foreach index $indices {
    set register [find_inst "u_cnn.u_spine.scores\[$index\]\$_SDFFE_PP0P_"]
    foreach iterm [driver_of [pin_net $register D]] {
      lappend gates [$iterm getInst]
    }
  }
  set gates [lsort -unique $gates]
  require {[llength $gates] == 1} "$unit score registers have [llength $gates] gates in front"
  set gate [lindex $gates 0]
  require {[string match AND2* [master_of $gate]]} "[$gate getName] is [master_of $gate], not an AND2"
  set cut_pin($unit) {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $b($unit,0)} {
      lappend cut_pin($unit) $iterm
    }
  }
  require {[llength $cut_pin($unit)] == 1} "[$gate getName] has no single input on $unit b0"
  set cut_pin($unit) [lindex $cut_pin($unit) 0]
  set endpoints($unit) [lmap index $indices {get_pins "u_cnn.u_spine.scores\[$index\]\$_SDFFE_PP0P_/D"}]
  puts "eco2: $unit bit 0 enters at [$gate getName]/[[$cut_pin($unit) getMTerm] getName] from [$b($unit,0) getName]"
}

# PLAN
# Spare, output net and input pins, per unit (doc/spec.rst, ECO 2). An input is q or b of a
# result bit, or the output net of another spare of the same unit.
set plan {
  even g33_nor2_0  c12   {A b1 B b2}
  even g33_aoi22_0 c34   {A1 b3 A2 b3 B1 b4 B2 b4}
  even g24_oai21_0 c56   {A1 b5 A2 b6 B c78}
  even g33_and2_0  c78   {A q7 B q8}
  even g33_nand2_0 a1234 {A c12 B c34}
  even g33_nand2_1 a5678 {A c56 B c78}
  even g33_or2_0   any   {A a1234 B a5678}
  even g33_oai21_0 bit0  {A1 any A2 q9 B q0}
  odd  g24_nor2_0  c12   {A b1 B b2}
  odd  g24_aoi22_0 c34   {A1 b3 A2 b3 B1 b4 B2 b4}
  odd  g34_nor2_0  c56   {A b5 B b6}
  odd  g24_and2_0  c78   {A q7 B q8}
  odd  g24_nand2_0 a1234 {A c12 B c34}
  odd  g34_nand2_0 a5678 {A c56 B c78}
  odd  g34_or2_0   any   {A a1234 B a5678}
  odd  g34_oai21_0 bit0  {A1 any A2 q9 B q0}
}
set spares {}
set tie_nets {}
foreach {unit spare output inputs} $plan {
  set inst [find_inst spare_$spare]
  regexp {^g(\d+)_} $spare -> group
  set tie [$block findNet spare_g${group}_low]
  require {$tie ne "NULL"} "no tie net spare_g${group}_low"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      require {[$iterm getNet] eq "NULL"} "spare_$spare is used already"
    } elseif {[$iterm isInputSignal]} {
      require {[$iterm getNet] eq $tie} "spare_$spare/[[$iterm getMTerm] getName] is off its tie net"
    }
  }
  lappend spares $inst
  if {$tie ni $tie_nets} {
    lappend tie_nets $tie
  }
}
puts "eco2: [llength $spares] spares free and tied, tie nets [lmap net $tie_nets {$net getName}]"

# BEFORE
proc endpoint_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $corner]
  require {[llength $paths]} "no $delay path to [get_full_name $pin] at $corner"
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc through_slack {net delay corner} {
  set driver [lindex [driver_of $net] 0]
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $corner]
  require {[llength $paths]} "no $delay path through [get_full_name $pin] at $corner"
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

set tapped {}
foreach unit {even odd} {
  foreach bit {0 7 8 9} {
    lappend tapped $q($unit,$bit)
  }
  foreach bit {0 1 2 3 4 5 6} {
    lappend tapped $b($unit,$bit)
  }
}
set before {}
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    foreach unit {even odd} {
      foreach pin $endpoints($unit) {
        dict set before [get_full_name $pin] $corner $side [endpoint_slack $pin $delay $corner]
      }
    }
    foreach net $tapped {
      dict set before [$net getName] $corner $side [through_slack $net $delay $corner]
    }
  }
}

# EDITS
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Cleared on the taken spares and their tie nets, because the database refuses to rewire a flagged cell
foreach net $tie_nets {
  $net setDoNotTouch 0
}
foreach inst $spares {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}

set new_nets {}
foreach {unit spare output inputs} $plan {
  set net [odb::dbNet_create $block eco2_${unit}_$output]
  require {$net ne "NULL"} "net eco2_${unit}_$output exists"
  set node($unit,$output) $net
  lappend new_nets $net
  [[find_inst spare_$spare] findITerm Y] connect $net
}
foreach {unit spare output inputs} $plan {
  set inst [find_inst spare_$spare]
  foreach {pin source} $inputs {
    if {[regexp {^([qb])(\d)$} $source -> polarity bit]} {
      set net [set ${polarity}($unit,$bit)]
    } else {
      set net $node($unit,$source)
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach unit {even odd} {
  $cut_pin($unit) disconnect
  $cut_pin($unit) connect $node($unit,bit0)
}

# Every signal input has a net with a driver, a port or a tie cell
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || (![llength [driver_of $net]] && ![llength [$net getBTerms]])} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
require {![llength $floating]} "[llength $floating] inputs float: [lrange $floating 0 9]"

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
require {![llength $changed]} "cells changed: [lrange $changed 0 9]"
require {[llength [$block getInsts]] == [dict size $cells_before]} \
  "[llength [$block getInsts]] cells, release 1.2 has [dict size $cells_before]"
set planned [lsort [concat [lmap net [concat $tie_nets $tapped $new_nets] {$net getName}]]]
set rewired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend rewired $name
  }
}
require {[lsort $rewired] eq $planned} "nets rewired: [lsort $rewired], planned: $planned"
puts "eco2: [llength $rewired] nets rewired"

# ROUTE
# The cut nets and the tie nets lose pins whose old branches would touch the new nets, so their
# wires go. The tapped nets keep theirs and gain a branch.
set cleared [concat [list $b(even,0) $b(odd,0)] $tie_nets]
foreach net $cleared {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration -output_drc $eco2_dir/eco2_drc.rpt -verbose 1
set markers 0
if {[file exists $eco2_dir/eco2_drc.rpt]} {
  set report [open $eco2_dir/eco2_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "eco2: $markers router DRC markers"
require {$markers == 0} "$markers router DRC markers, see $eco2_dir/eco2_drc.rpt"

# Flagged again, so that no later repair resizes or buffers the fix
foreach net [concat $tie_nets $new_nets] {
  $net setDoNotTouch 1
}
foreach inst $spares {
  $inst setDoNotTouch 1
}

# VIEWS
# Extraction drops the router's patches, so the database and its views are written first
write_db $eco2_dir/7_eco.odb
write_def $eco2_dir/eco.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![llength [get_lib_cells -quiet */$master]]} {
    dict set physical_cells $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $eco2_dir/eco.v
file copy -force $start_dir/scan_chains.txt $eco2_dir/scan_chains.txt
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $eco2_dir/eco_$corner.spef
  read_spef -corner $corner $eco2_dir/eco_$corner.spef
}

# TIMING
set misses {}
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    require {[llength $paths]} "no $side path at $corner"
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "eco2: worst %s slack %.1f ps at %s" $side $worst $corner]
    if {$worst < 0} {
      lappend misses "$side by [expr {-$worst}] ps at $corner"
    }
  }
}
set report [open $eco2_dir/eco2_endpoints.rpt w]
puts $report [format "%-44s %-5s %-5s %8s %8s" "endpoint or tapped net" side corner before after]
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    foreach unit {even odd} {
      foreach pin $endpoints($unit) {
        set name [get_full_name $pin]
        set after [endpoint_slack $pin $delay $corner]
        puts $report [format "%-44s %-5s %-5s %8.1f %8.1f" $name $side $corner [dict get $before $name $corner $side] $after]
        if {$after < 0} {
          lappend misses "$side at $name by [expr {-$after}] ps at $corner"
        }
      }
    }
    foreach net $tapped {
      set name [$net getName]
      set after [through_slack $net $delay $corner]
      puts $report [format "%-44s %-5s %-5s %8.1f %8.1f" $name $side $corner [dict get $before $name $corner $side] $after]
      if {$after < 0} {
        lappend misses "$side through $name by [expr {-$after}] ps at $corner"
      }
    }
  }
}
close $report
require {![llength $misses]} "timing missed: $misses"

# Constraints as in the functional mode, with scan_en held, for the electrical check
set ::flow_scan_free 0
read_sdc $func_sdc
report_check_types -max_slew -max_capacitance -violators > $eco2_dir/eco2_electrical.rpt
set electrical [open $eco2_dir/eco2_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
require {$violations == 0} "$violations slew or load violations, see $eco2_dir/eco2_electrical.rpt"
check_antennas -report_file $eco2_dir/eco2_antennas.rpt

# REPORTS
set report [open $eco2_dir/eco2_changes.rpt w]
foreach {unit spare output inputs} $plan {
  set inst [find_inst spare_$spare]
  puts $report [format "%-5s %-18s %-22s %-20s %s" $unit [$inst getName] [master_of $inst] eco2_${unit}_$output \
    [join [lmap {pin source} $inputs {string cat $pin = $source}]]]
}
foreach unit {even odd} {
  puts $report "$unit: [[$cut_pin($unit) getInst] getName]/[[$cut_pin($unit) getMTerm] getName] moved from [$b($unit,0) getName] to eco2_${unit}_bit0"
}
puts $report "nets rewired [llength $rewired]"
foreach name [lsort $rewired] {
  puts $report "  net $name"
}
puts $report "wires removed [llength $cleared]: [lmap net $cleared {$net getName}]"
puts $report "router DRC markers $markers"
close $report
report_worst_slack -max > $eco2_dir/eco2_slack.rpt
report_worst_slack -min >> $eco2_dir/eco2_slack.rpt
report_tns >> $eco2_dir/eco2_slack.rpt
foreach unit {even odd} {
  foreach pin $endpoints($unit) {
    report_checks -to $pin -path_delay min_max >> $eco2_dir/eco2_slack.rpt
  }
}
