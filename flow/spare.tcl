source flow/common.tcl
source flow/settings_back.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "build/eco1/layout"}]
set spare_dir [expr {[info exists ::env(SPARE_DIR)] ? $::env(SPARE_DIR) : "build/spare/layout"}]
file mkdir $spare_dir
read_db $start_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set block [ord::get_db_block]
set db [ord::get_db]

# PLAN
lassign $spare_grid grid_columns grid_rows
set planned_groups 42
# Kind, count and master of one group, widest first
set group_mix {
  flop  1 SDFHx1
  xor2  1 XOR2x2
  aoi22 1 AOI22x1
  buf6  1 BUFx6f
  oai21 1 OAI21x1
  nand2 2 NAND2x1
  nor2  1 NOR2x1
  and2  1 AND2x2
  or2   1 OR2x2
  buf2  1 BUFx2
  inv   2 INVx1
  tiehi 1 TIEHIx1
  tielo 1 TIELOx1
}

proc require {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    error "spare: $text"
  }
}

proc master_of {inst} {
  [$inst getMaster] getName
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
  if {[[$inst getMaster] isFiller]} continue
  dict set cells_before [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# FILLER RUNS
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set fillers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  lassign [$inst getLocation] x y
  dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
}
set filler_x {}
dict for {y row} $fillers {
  set row [lsort -integer -index 0 $row]
  dict set fillers $y $row
  dict set filler_x $y [lmap entry $row {lindex $entry 0}]
}

# GROUP CENTRES
# A grid centre whose nearest filler lies more than half a pitch away is inside an SRAM
proc nearest_filler {x y reach} {
  global fillers filler_x
  set best {}
  set best_distance inf
  dict for {row_y xs} $filler_x {
    if {abs($row_y - $y) > $reach} continue
    set index [lsearch -sorted -integer -bisect $xs $x]
    foreach candidate [list $index [expr {$index + 1}]] {
      if {$candidate < 0 || $candidate >= [llength $xs]} continue
      set filler_x0 [lindex $xs $candidate]
      set distance [expr {hypot($filler_x0 - $x, $row_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $filler_x0 $row_y]
      }
    }
  }
  list $best $best_distance
}

set core [$block getCoreArea]
set pitch_x [expr {([$core xMax] - [$core xMin]) / double($grid_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($grid_rows)}]
set half_pitch [expr {min($pitch_x, $pitch_y) / 2}]
set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {round([$core xMin] + $pitch_x * ($column + 0.5))}]
    set y [expr {round([$core yMin] + $pitch_y * ($row + 0.5))}]
    lassign [nearest_filler $x $y $half_pitch] filler distance
    if {$distance <= $half_pitch} {
      lappend centres [list $x $y]
    } else {
      puts "spare: no group at [expr {$x / 1000.0}] [expr {$y / 1000.0}], nearest filler [format %.1f [expr {$distance / 1000.0}]] um away"
    }
  }
}

# Where the grid leaves fewer groups than planned (four centres fall in SRAMs on the north-south
# outline), each missing group goes to the point of the core farthest from every group, on a 2 um
# lattice outside the SRAMs, so the added group shortens the worst reach.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
while {[llength $centres] < $planned_groups} {
  set farthest {}
  set farthest_distance -1
  for {set x [expr {[$core xMin] + 1000}]} {$x < [$core xMax]} {incr x 2000} {
    for {set y [expr {[$core yMin] + 1000}]} {$y < [$core yMax]} {incr y 2000} {
      set clear 1
      foreach box $macro_boxes {
        lassign $box left bottom right top
        if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
          set clear 0
          break
        }
      }
      if {!$clear} continue
      set nearest inf
      foreach centre $centres {
        set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
      }
      if {$nearest > $farthest_distance} {
        set farthest [list $x $y]
        set farthest_distance $nearest
      }
    }
  }
  lappend centres $farthest
  puts [format "spare: group added at %.3f %.3f, %.1f um from the nearest group" \
    [expr {[lindex $farthest 0] / 1000.0}] [expr {[lindex $farthest 1] / 1000.0}] [expr {$farthest_distance / 1000.0}]]
}
require {[llength $centres] == $planned_groups} "the grid gives [llength $centres] groups, the plan $planned_groups"

# PLACEMENT
# Each spare goes on the run of fillers of one flavour nearest its centre and takes that flavour;
# a run's leftover sites get fillers of the same flavour
proc flavour {master} {
  regsub {.*_ASAP7_75t_} $master {}
}

set filler_count 0
proc place_on_fillers {inst target} {
  global fillers filler_x site_width row_orient filler_count db block
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  set reach 20000
  dict for {y row} $fillers {
    if {abs($y - $target_y) > $reach} continue
    set count [llength $row]
    set xs [dict get $filler_x $y]
    set first [expr {max(0, [lsearch -sorted -integer -bisect $xs [expr {$target_x - $reach}]])}]
    for {} {$first < $count} {incr first} {
      lassign [lindex $row $first] x
      if {$x > $target_x + $reach} break
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$cost >= $best_cost} continue
      set end $x
      set last $first
      set kind [flavour [[[lindex $row $first 2] getMaster] getName]]
      while {$last < $count && $end - $x < $width} {
        lassign [lindex $row $last] fx fwidth finst
        if {$fx != $end || [flavour [[$finst getMaster] getName]] ne $kind} break
        set end [expr {$fx + $fwidth}]
        incr last
      }
      if {$end - $x >= $width} {
        set best [list $y $first $last $x $end $kind]
        set best_cost $cost
      }
    }
  }
  require {$best ne ""} "no run of fillers near [$inst getName]"
  lassign $best y first last x end kind
  foreach entry [lrange [dict get $fillers $y] $first [expr {$last - 1}]] {
    odb::dbInst_destroy [lindex $entry 2]
  }
  dict set fillers $y [lreplace [dict get $fillers $y] $first [expr {$last - 1}]]
  dict set filler_x $y [lreplace [dict get $filler_x $y] $first [expr {$last - 1}]]
  set master [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] "_ASAP7_75t_$kind"]
  $inst swapMaster [$db findMaster $master]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set gap_x [expr {$x + $width}]
  while {$gap_x < $end} {
    set sites [expr {($end - $gap_x) / $site_width}]
    set filler [expr {$sites >= 2 ? "FILLER_ASAP7_75t_$kind" : "FILLERxp5_ASAP7_75t_$kind"}]
    set cell [odb::dbInst_create $block [$db findMaster $filler] SPARE_FILL_[incr filler_count]]
    $cell setOrient [dict get $row_orient $y]
    $cell setLocation $gap_x $y
    $cell setPlacementStatus PLACED
    set gap_x [expr {$gap_x + [[$cell getMaster] getWidth]}]
  }
  return [list [$inst getName] [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# SPARE CLOCK
# The clock that the gate of the nearest gated register takes, where register gates hang. Only gates
# on a leaf net (one that drives no buffer) count, because a trunk net runs far and a spare flop at its
# end can break the clock slew limit.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [master_of $inst]] || [string match spare_* [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  while {$clock_net ne "NULL"} {
    set driver {}
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [master_of $driver]]} break
    if {[string match ICG* [master_of $driver]]} {
      set gate_clock [[$driver findITerm CLK] getNet]
      if {![drives_buffer $gate_clock]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $gate_clock [$inst getName]]
      }
      break
    }
    set clock_net [[$driver findITerm A] getNet]
  }
}
require {[llength $registers]} "no register behind a clock gate"

proc unit_clock {inst} {
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach register $::registers {
    lassign $register register_x register_y net name
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $name]
    }
  }
  return $best
}

# GROUPS
set spare_cells {}
set tie_nets {}
set placement_log {}
set clock_log {}
set clock_nets {}
set group 0
foreach centre $centres {
  set label [format spare_g%02d [incr group]]
  set low [odb::dbNet_create $block ${label}_low]
  require {$low ne "NULL"} "net ${label}_low exists"
  lappend tie_nets $low
  set members {}
  foreach {kind count master} $group_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      set name ${label}_${kind}_$copy
      set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] $name]
      require {$inst ne "NULL"} "cell $name not made"
      lappend placement_log [place_on_fillers $inst $centre]
      lappend members $kind $inst
    }
  }
  foreach {kind inst} $members {
    lappend spare_cells $inst
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $low
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [unit_clock $inst] clock_net neighbour
        $iterm connect $clock_net
        dict set clock_nets [$clock_net getName] 1
        lappend clock_log "[$inst getName] [$clock_net getName] $neighbour"
        continue
      }
      $iterm connect $low
    }
  }
}
global_connect
puts "spare: [llength $spare_cells] spares in $group groups, $filler_count fillers added"
check_placement -verbose

# UNCHANGED CELLS AND NETS
set changed {}
dict for {name entry} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend changed "$name removed"
  } elseif {[list [master_of $inst] [$inst getLocation] [$inst getOrient]] ne $entry} {
    lappend changed "$name moved or resized"
  }
}
require {![llength $changed]} "release 1.1 cells changed: [lrange $changed 0 9]"
set grown {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net]} {
    lappend grown $name
  }
}
require {[lsort $grown] eq [lsort [dict keys $clock_nets]]} "nets other than the spare clocks changed pins"

# ROUTE
# The tie nets are new. The clock nets that gained a spare flop keep their wires, so that the tree's
# arrivals move only by the new branch.
set routed [concat [lmap net $tie_nets {$net getName}] [dict keys $clock_nets]]
global_route -end_incremental
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $droute_end_iteration -output_drc $spare_dir/spare_drc.rpt -verbose 1
set markers 0
if {[file exists $spare_dir/spare_drc.rpt]} {
  set report [open $spare_dir/spare_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
}
require {$markers == 0} "$markers router DRC markers, see $spare_dir/spare_drc.rpt"

# DONT TOUCH
# Set once the spares are tied, because the database refuses to connect a pin of a flagged cell
foreach inst $spare_cells {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
set flagged 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst isDoNotTouch]} {
    incr flagged
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]] && [$net isDoNotTouch]} {
    incr flagged
  }
}
puts "spare: $flagged spares and tie nets marked dont_touch"
require {$flagged == [llength $spare_cells] + [llength $tie_nets]} "only $flagged spares and tie nets are marked"

# VIEWS
# Extraction drops the router's patches, so the database and its views are written first
write_db $spare_dir/7_eco.odb
write_def $spare_dir/eco.def
set physical_cells {}
foreach inst [$block getInsts] {
  set master [master_of $inst]
  if {![llength [get_lib_cells -quiet */$master]]} {
    dict set physical_cells $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $spare_dir/eco.v
file copy -force $start_dir/scan_chains.txt $spare_dir/scan_chains.txt
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $extraction_rules
foreach corner {slow fast} {
  write_spef $spare_dir/eco_$corner.spef
  read_spef -corner $corner $spare_dir/eco_$corner.spef
}

# TIMING
# The whole design, with the spare flops as clock sinks, at both corners and with scan_en free
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
    require {[llength $paths]} "no $side path at $corner"
    set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
    puts [format "spare: worst %s slack %.1f ps at %s" $side $worst $corner]
    require {$worst >= 0} "$side missed by [expr {-$worst}] ps at $corner"
  }
}

# Constraints as in the functional mode, with scan_en held, for the clock and endpoint check
set ::flow_scan_free 0
read_sdc $func_sdc
tee -variable setup_messages {check_setup -verbose -no_clock -unconstrained_endpoints}
require {[string trim $setup_messages] eq ""} "clock pins without a clock or unconstrained endpoints:\n$setup_messages"
report_check_types -max_slew -max_capacitance -violators > $spare_dir/spare_electrical.rpt
set electrical [open $spare_dir/spare_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
require {$violations == 0} "$violations slew or load violations, see $spare_dir/spare_electrical.rpt"
check_antennas -report_file $spare_dir/spare_antennas.rpt

# REPORTS
set report [open $spare_dir/spare_changes.rpt w]
puts $report "cells before [dict size $cells_before] after [expr {[dict size $cells_before] + [llength $spare_cells]}]"
puts $report "groups $group, spares [llength $spare_cells], fillers added $filler_count"
foreach line $placement_log {
  puts $report "  placed $line"
}
puts $report "spare flop clocks"
foreach line $clock_log {
  puts $report "  clock $line"
}
puts $report "nets routed again [llength $routed]"
foreach name [lsort $routed] {
  puts $report "  net $name"
}
close $report
report_worst_slack -max > $spare_dir/spare_slack.rpt
report_worst_slack -min >> $spare_dir/spare_slack.rpt
report_tns >> $spare_dir/spare_slack.rpt
report_checks -path_delay min -through [get_pins spare_*/CLK] -group_path_count 3 >> $spare_dir/spare_slack.rpt
