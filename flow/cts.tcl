source flow/common.tcl
source flow/settings_back.tcl
read_db $build_dir/2_place.odb
read_constraints
set_parasitic_model
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# HELPERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port at the root of a clock net, found up through the buffers that drive it
proc clock_root {net} {
  for {set level 0} {$level < 32} {incr level} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
    if {$net eq "NULL"} break
  }
  return ""
}

proc output_net {name} {
  foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "cts: $name drives no net"
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
  }
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc sta_pins {iterms} {
  get_pins [lmap iterm $iterms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

# Hand-placed buffers keep a clearance from every macro; a point inside one moves to its nearest side
proc clear_of_macros {x y} {
  set clearance $::clock_macro_clearance
  for {set pass 0} {$pass < 8} {incr pass} {
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set left [expr {double([$box xMin]) / $::dbu - $clearance}]
      set right [expr {double([$box xMax]) / $::dbu + $clearance}]
      set bottom [expr {double([$box yMin]) / $::dbu - $clearance}]
      set top [expr {double([$box yMax]) / $::dbu + $clearance}]
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set exits [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $exits] 0] distance x y
      set moved 1
    }
    if {!$moved} {
      return [list $x $y]
    }
  }
  error "cts: no place clear of macros near $x $y"
}

# Buffers the given loads from a point and returns the new net
proc branch {iterms cell x y name} {
  set buffer [insert_buffer -buffer_cell $cell -load_pins [sta_pins $iterms] \
    -location [clear_of_macros $x $y] -buffer_name $name -net_name $name]
  output_net [get_full_name $buffer]
}

# SRAM CLOCK GATES
# The tree builder gives macros a tree of their own, clocked well before the registers. Each SRAM gate
# comes off the tree here and joins the register tree once it stands.
# An SRAM clock pin loads 25 fF, which an ICGx2 drives with a slew over the clock limit, so these
# gates take a larger size of the same cell.
set sram_gate_master [[ord::get_db] findMaster $sram_gate_cell]
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm clk] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    $gate swapMaster $sram_gate_master
    set gate_clock [$gate findITerm CLK]
    lappend sram_gates [list $gate_clock [clock_root [$gate_clock getNet]]]
    $gate_clock disconnect
  }
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# CORE GEOMETRY
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set quarter_x [expr {($core_right - $core_left) / 4}]
set quarter_y [expr {($core_top - $core_bottom) / 4}]

# UNIT GATES
# A gate whose clock output reaches other clock gates, or more registers than a register gate takes,
# stops a unit's whole subtree. It drives a tree of buffers, so it takes the larger size. A unit that
# spans several quadrants gets one copy of its gate in each, on the same enable, so that each copy
# drives a subtree of its own quadrant and no branch needs an extra level.
proc quadrant_of {x y} {
  expr {($x < $::centre_x ? 0 : 1) + ($y < $::centre_y ? 0 : 2)}
}

set unit_gate_master [[ord::get_db] findMaster $unit_gate_cell]
set unit_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set drives_gates 0
  foreach iterm [$gated_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set drives_gates 1
    }
  }
  if {$drives_gates || [llength [load_pins $gated_net]] > 32} {
    $inst swapMaster $unit_gate_master
    lappend unit_gates $inst
  }
}
puts "cts: [llength $unit_gates] unit gates at $unit_gate_cell"

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_at_loads {inst pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lassign [clear_of_macros [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]] x y
  $inst setLocation [expr {round($x * $::dbu / $::site_width) * $::site_width}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# Placement puts a gate between its enable's driver and its loads, so each gate moves to the middle of
# the loads that it keeps
foreach gate $unit_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [load_pins $gated_net] {
    dict lappend groups [quadrant_of {*}[pin_location $iterm]] $iterm
  }
  set kept [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[dict map {quadrant pins} $groups {llength $pins}]]] 0]
  dict for {quadrant pins} $groups {
    if {$quadrant == $kept || [llength $pins] < 16} continue
    set name [$gate getName]_q$quadrant
    set copy [odb::dbInst_create $block $unit_gate_master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_loads $copy $pins
    puts [format "cts: %s drives %d clock pins of quadrant %d" $name [llength $pins] $quadrant]
  }
  place_at_loads $gate [load_pins $gated_net]
}
detailed_placement

# TRUNK
# clk enters at the north centre, and its trunk ends in the buffer at the die centre
set clock_net [[$block findBTerm clk] getNet]
set trunk_nets [list $clock_net]
set centre_net [branch [load_pins $clock_net] $trunk_buffer $centre_x $centre_y clk_centre]
lappend trunk_nets $centre_net

# H-TREE
# The centre drives one tap in the middle of each quadrant. A level of west and east halves in
# between cost 11 ps of insertion and 7 ps of skew, since the builder pads and copies them.
foreach {quadrant dx dy} {north_west -1 1 north_east 1 1 south_west -1 -1 south_east 1 -1} {
  set loads {}
  foreach iterm [load_pins $centre_net] {
    lassign [pin_location $iterm] x y
    if {($x < $centre_x) == ($dx < 0) && ($y < $centre_y) == ($dy < 0)} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set tap_x [expr {$centre_x + $dx * $quarter_x}]
  set tap_y [expr {$centre_y + $dy * $quarter_y}]
  set tap_net [branch $loads $branch_buffer $tap_x $tap_y clk_$quadrant]
  lappend trunk_nets $tap_net
  puts "cts: tap [$tap_net getName] drives [llength $loads] clock pins"
}

# The trunk and the H-tree have double width and spacing
create_ndr -name clock_trunk -width [list M4:M7 $clock_ndr_width] -spacing [list M4:M7 $clock_ndr_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREE
# The builder runs from each clock's source and keeps the hand-placed buffers, because only then does it
# balance the branches behind the clock gates against each other. Given the tap nets alone (-clk_nets),
# it builds each gated branch on its own, and their arrivals spread by over 100 ps.
# The low-power part's register gates drive their registers without leaf buffers
# (flow/cts_register_gates.tcl)
set direct_gates [expr {[info exists direct_register_gates] && $direct_register_gates}]
if {$direct_gates} {
  source flow/cts_register_gates.tcl
}
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $clock_max_skew
if {$direct_gates} {
  strip_register_gates
}

# SRAM GATES ON THE REGISTER TREE
# A leaf buffer drives clock gates. Each SRAM gate joins the nearest net that feeds leaf buffers, one
# level above them, so that the SRAM clock runs a little ahead of the registers and its inputs need
# fewer hold cells.
set leaf_inputs {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict set leaf_inputs [[[$driver getInst] findITerm A] getNet] 1
      break
    }
  }
}
set feeders {}
foreach net [dict keys $leaf_inputs] {
  set driver [driver_of $net]
  if {$driver ne ""} {
    lappend feeders [list $net [clock_root $net] {*}[pin_location $driver]]
  }
}
foreach gate $sram_gates {
  lassign $gate gate_clock root
  lassign [pin_location $gate_clock] x y
  set best ""
  foreach feeder $feeders {
    lassign $feeder net feeder_root feeder_x feeder_y
    if {$feeder_root ne $root} continue
    set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no $root leaf for [[$gate_clock getInst] getName]"
  }
  $gate_clock connect $best
  puts [format "cts: %s on %s, %.1f um away" [[$gate_clock getInst] getName] [$best getName] $best_distance]
}

# PORT GATES
# Settings may list gates of port registers that lie at the far end of the die from the clock pin and
# arrive after the mean of the clock by more than the port skew allows (the north-south outline's input
# port registers). Each takes its clock from the net one buffer higher in the tree.
if {[info exists early_port_gates]} {
  foreach name $early_port_gates {
    set gate [$block findInst $name]
    if {$gate eq "NULL"} {
      error "cts: no clock gate $name"
    }
    set clock_input [$gate findITerm CLK]
    set driver [driver_of [$clock_input getNet]]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
      error "cts: $name is not driven by a clock buffer"
    }
    set feeder [[[$driver getInst] findITerm A] getNet]
    set from [[$clock_input getNet] getName]
    $clock_input disconnect
    $clock_input connect $feeder
    puts "cts: $name moved from $from to [$feeder getName]"
  }
}

detailed_placement
estimate_parasitics -placement
report_clock_latency -scenes slow > $report_dir/cts_latency_before_repair.rpt
report_clock_skew -scenes slow > $report_dir/cts_skew_before_repair.rpt

# TIMING REPAIR
# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# LATE PORT REGISTERS
# With port_skew_aim set, a port register (the first register behind an input or scan input, the last
# before an output) whose clock arrives later than the clock's mean by more than the aim takes its clock
# from one buffer higher in its own branch, so it stays behind the same gates. Where every sink of a leaf
# buffer is such a register, the leaf buffer moves up instead and keeps driving them, and a buffer left
# without sinks is removed. Moved one by one, the registers of several leaves would all load the one
# net above them and break the clock slew limit.
proc clock_sinks {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

if {[info exists port_skew_aim]} {
  set clock_pins [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
  set total 0.0
  set count 0
  foreach pin $clock_pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $macro_masters} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$total / $count}]
  set port_registers [concat \
    [get_fanout -from [get_ports {in_* rst_n scan_in*}] -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {out_* scan_out*}] -startpoints_only -only_cells]]

  # Late registers by the buffer that drives their clock
  set late {}
  foreach register [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
    if {$register eq ""} continue
    set inst [$block findInst $register]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins $register/CLK] arrival_max_rise]
    if {$arrival - $mean <= $port_skew_aim} continue
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} continue
    if {[llength [[[[$driver getInst] findITerm A] getNet] getBTerms]]} continue
    dict lappend late [[$driver getInst] getName] [list $register $arrival]
  }

  set lifted 0
  set leaves 0
  dict for {leaf registers} $late {
    set leaf_inst [$block findInst $leaf]
    set leaf_input [$leaf_inst findITerm A]
    set feeder [$leaf_input getNet]
    set upper_driver [driver_of $feeder]
    if {[llength [clock_sinks [[$leaf_inst findITerm Y] getNet]]] == [llength $registers] && $upper_driver ne ""
        && [[$upper_driver getInst] findITerm A] ne "NULL"
        && ![llength [[[[$upper_driver getInst] findITerm A] getNet] getBTerms]]} {
      set upper [[[$upper_driver getInst] findITerm A] getNet]
      $leaf_input disconnect
      $leaf_input connect $upper
      incr leaves
      incr lifted [llength $registers]
      puts [format "cts: leaf buffer %s of %d late port registers (latest %.1f ps, mean %.1f) moved to %s" \
        $leaf [llength $registers] [tcl::mathfunc::max {*}[lmap entry $registers {lindex $entry 1}]] $mean [$upper getName]]
      if {![llength [clock_sinks $feeder]]} {
        set emptied [$upper_driver getInst]
        puts "cts: [$emptied getName] has no sink left and is removed"
        odb::dbInst_destroy $emptied
        odb::dbNet_destroy $feeder
      }
      continue
    }
    foreach entry $registers {
      lassign $entry register arrival
      set clock_input [[$block findInst $register] findITerm CLK]
      $clock_input disconnect
      $clock_input connect $feeder
      incr lifted
      puts [format "cts: port register %s at %.1f ps (mean %.1f) moved to %s" $register $arrival $mean [$feeder getName]]
    }
  }
  puts "cts: $lifted port registers take their clock one level higher, $leaves of them with their leaf buffer"
  estimate_parasitics -placement
}

# CLOCK INPUTS OF GATES
# With gate_clock_slew set (ps at the slow corner), a clock buffer whose net brings a clock gate's input
# above it takes the next larger buffer. The largest register gates load 5.75 fF each, several to a leaf.
if {[info exists gate_clock_slew]} {
  set larger {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  set upsized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set buffer [$driver getInst]
    set master [[$buffer getMaster] getName]
    if {![dict exists $larger $master]} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max_rise]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $gate_clock_slew} continue
    $buffer swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
    incr upsized
    puts [format "cts: %s %s to %s, %.1f ps at a gate's clock input" [$buffer getName] $master [dict get $larger $master] $worst]
  }
  puts "cts: $upsized clock buffers take a larger size for the gates' clock inputs"
  estimate_parasitics -placement
}

repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts -out_file $report_dir/cts_tree.rpt
report_clock_latency -scenes slow > $report_dir/cts_latency.rpt
report_clock_latency -scenes fast >> $report_dir/cts_latency.rpt
report_clock_skew > $report_dir/cts_skew.rpt
report_clock_skew -hold >> $report_dir/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} > $report_dir/cts_hold.rpt
report_wns > $report_dir/cts_slack.rpt
report_tns >> $report_dir/cts_slack.rpt
report_worst_slack -min >> $report_dir/cts_slack.rpt
report_design_area >> $report_dir/cts_slack.rpt

write_stage 3_cts
