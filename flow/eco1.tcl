source flow/common.tcl
source flow/settings_back.tcl
set start_dir [expr {[info exists ::env(START_DIR)] ? $::env(START_DIR) : "$build_dir/eco"}]
set chains_in [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$build_dir/reports/scan_chains.txt"}]
set eco_dir [expr {[info exists ::env(ECO1_DIR)] ? $::env(ECO1_DIR) : "build/eco1/layout"}]
# A larger margin, for a trial of the repair below
if {[info exists ::env(ECO1_HOLD_MARGIN)]} {
  set eco_hold_margin $::env(ECO1_HOLD_MARGIN)
}
file mkdir $eco_dir
read_db $start_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
set_parasitic_model
set block [ord::get_db_block]
set db [ord::get_db]

# QUERIES
# A name with brackets is stored escaped, as the netlist writes it
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc instance {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driving cell"
}

proc master_of {inst} {
  [$inst getMaster] getName
}

# Every flop is an SDFH with QN only and holds the RTL value, so QN is its complement
proc complement {register} {
  pin_net [instance $register] QN
}

# The clock gate of a register, up through the buffers of its gated branch
proc clock_gate_of {register} {
  set net [pin_net [instance $register] CLK]
  while {true} {
    set cell [[driver $net] getInst]
    switch -glob [master_of $cell] {
      ICG* { return $cell }
      BUF* { set net [pin_net $cell A] }
      default { error "eco1: [$cell getName] on the clock of $register is no buffer or gate" }
    }
  }
}

# The first cell ahead of a pin that is no buffer or inverter
proc logic_ahead {inst pin} {
  set cell [[driver [pin_net $inst $pin]] getInst]
  while {[regexp {^(BUF|INV|HB)} [master_of $cell]]} {
    set cell [[driver [pin_net $cell A]] getInst]
  }
  return $cell
}

proc require {condition text} {
  if {![uplevel 1 [list expr $condition]]} {
    error "eco1: $text"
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
set cells_before [llength [$block getInsts]]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# REGISTERS
set reset [complement u_core_reset.u_sync.q\$_DFF_P_]                 ;# QN of the released level is the reset
set flush_n [complement u_scheduler.flush\$_SDFF_PP0_]
set locked_n [complement u_scheduler.frame_locked\$_SDFFE_PP0P_]
set send_n [complement u_scheduler.send\$_SDFF_PP0_]
set event_open_n [complement u_input.event_open\$_SDFFE_PP0P_]
set present_n [complement u_input.port_valid\$_DFF_P_]
for {set bit 0} {$bit < 8} {incr bit} {
  set cycle_n($bit) [complement "u_scheduler.slot_cycle\[$bit\]\$_SDFFE_PP0P_"]
}
for {set bit 0} {$bit < 2} {incr bit} {
  set frame_slot_n($bit) [complement "u_scheduler.frame_slot\[$bit\]\$_SDFFE_PP0P_"]
}
for {set slot 0} {$slot < 4} {incr slot} {
  set valid_n($slot) [complement "u_scheduler.jet_valid\[$slot\]\$_SDFFE_PP0P_"]
}
for {set bit 0} {$bit < 12} {incr bit} {
  set word_n($bit) [complement "u_input.port_data\[[expr {50 + $bit}]\]\$_DFF_P_"]
  set event_n($bit) [complement "u_input.event_crossing\[$bit\]\$_DFFE_PP_"]
}

# CLOCK GATES
set send_gate [clock_gate_of u_scheduler.send_jet\[0\]\$_DFFE_PP_]
require {[clock_gate_of u_scheduler.send_crossing\[11\]\$_DFFE_PP_] eq $send_gate} "send_jet and send_crossing do not share a gate"
for {set slot 0} {$slot < 4} {incr slot} {
  set context_gate($slot) [clock_gate_of "u_scheduler.jet_bank\[$slot\]\$_DFFE_PP_"]
  for {set bit 0} {$bit < 12} {incr bit} {
    set register "u_scheduler.jet_crossing\[[expr {12 * $slot + $bit}]\]\$_DFFE_PP_"
    require {[clock_gate_of $register] eq $context_gate($slot)} "$register is not on the gate of jet_bank\[$slot\]"
  }
}
# A widened enable loads every register on the gate, so each gate must clock only the registers
# that the change means
proc gated_registers {gate} {
  set count 0
  set nets [list [pin_net $gate GCLK]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[regexp {^BUF} [master_of $cell]]} {
        lappend nets [pin_net $cell Y]
      } else {
        incr count
      }
    }
  }
  return $count
}
require {[gated_registers $send_gate] == 14} "the gate of send_jet clocks other registers"
for {set slot 0} {$slot < 4} {incr slot} {
  require {[gated_registers $context_gate($slot)] == 13} "the gate of jet_bank\[$slot\] clocks other registers"
}

# NEW CELLS
set eco_cells {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [master_of $inst] has no pin $pin"
  }
  $iterm connect $net
}

# $(add_cell MASTER NAME {PIN NET ...}): the output pin gets a new net, named apart from the cell
# because a netlist reader refuses a cell and a net of one name
proc add_cell {master name connections {output Y}} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco1: no master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  foreach {pin net} $connections {
    connect $inst $pin $net
  }
  lappend ::eco_cells $inst
  if {$output eq ""} {
    return $inst
  }
  set net [new_net ${name}_y]
  connect $inst $output $net
  return $net
}

# SLOT START AND FRAME SLOT
set flush [add_cell INVx1_ASAP7_75t_R eco1_flush [list A $flush_n]]
set locked [add_cell INVx1_ASAP7_75t_R eco1_locked [list A $locked_n]]
set cycle_low_zero [add_cell AND5x1_ASAP7_75t_R eco1_cycle_low_zero \
  [list A $cycle_n(0) B $cycle_n(1) C $cycle_n(2) D $cycle_n(3) E $cycle_n(4)]]
set slot_clear [add_cell AND5x1_ASAP7_75t_R eco1_slot_clear \
  [list A $cycle_n(5) B $cycle_n(6) C $cycle_n(7) D $locked E $cycle_low_zero]]
set frame_slot(0) [add_cell INVx1_ASAP7_75t_R eco1_frame_slot_0 [list A $frame_slot_n(0)]]
set frame_slot(1) [add_cell INVx1_ASAP7_75t_R eco1_frame_slot_1 [list A $frame_slot_n(1)]]
set decode(0) [add_cell AND2x2_ASAP7_75t_R eco1_frame_slot_is_0 [list A $frame_slot_n(0) B $frame_slot_n(1)]]
set decode(1) [add_cell AND2x2_ASAP7_75t_R eco1_frame_slot_is_1 [list A $frame_slot(0) B $frame_slot_n(1)]]
set decode(2) [add_cell AND2x2_ASAP7_75t_R eco1_frame_slot_is_2 [list A $frame_slot_n(0) B $frame_slot(1)]]
set decode(3) [add_cell AND2x2_ASAP7_75t_R eco1_frame_slot_is_3 [list A $frame_slot(0) B $frame_slot(1)]]

# NEW REGISTERS
# Each group sits behind a gate of its own and in the scan chain of the register it joins: slot_open
# beside jet_valid[1], send_empty beside send. The gate takes the net ahead of the neighbour's leaf
# buffer, where the synthesized register gates hang, so that it stands in for that buffer.
proc add_registers {label names neighbour} {
  set leaf [[driver [pin_net $neighbour CLK]] getInst]
  require {[regexp {^BUF} [master_of $leaf]]} "[$neighbour getName] is not clocked by a leaf buffer"
  set gate_clock [new_net eco1_${label}_clock]
  set gate_enable [new_net eco1_${label}_enable]
  set gate [add_cell ICGx2_ASAP7_75t_L eco1_${label}_gate \
    [list CLK [pin_net $leaf A] ENA $gate_enable SE [pin_net $neighbour SE] GCLK $gate_clock] ""]
  foreach name $names {
    set register [add_cell SDFHx1_ASAP7_75t_R [escaped $name] [list CLK $gate_clock SE [pin_net $neighbour SE]] ""]
    set net [new_net "eco1_[string map {. _ [ _ ] {} \$ _} $name]_n"]
    connect $register QN $net
    set ::register_n($name) $net
    dict set ::anchors $register $neighbour
  }
  return $gate_enable
}
set anchors {}
set by_drivers {}
set open_neighbour [instance u_scheduler.jet_valid\[1\]\$_SDFFE_PP0P_]
set empty_neighbour [instance u_scheduler.send\$_SDFF_PP0_]
set open_names {}
for {set slot 0} {$slot < 4} {incr slot} {
  lappend open_names "u_scheduler.slot_open\[$slot\]\$_SDFFE_PP0P_"
}
set empty_name u_scheduler.send_empty\$_SDFF_PP0_
set open_enable [add_registers open $open_names $open_neighbour]
set empty_enable [add_registers empty [list $empty_name] $empty_neighbour]

# SLOT OPEN
# Next state: cleared by reset and flush, and at the slot's start loaded with the open event
set keep_open [add_cell NOR2x1_ASAP7_75t_R eco1_keep_open [list A $reset B $flush]]
add_cell OR3x1_ASAP7_75t_R eco1_open_enable_or [list A $reset B $flush C $slot_clear Y $open_enable] ""
for {set slot 0} {$slot < 4} {incr slot} {
  set open_n($slot) $register_n([lindex $open_names $slot])
  set clear_n($slot) [add_cell NAND2x1_ASAP7_75t_R eco1_clear_n_$slot [list A $slot_clear B $decode($slot)]]
  set clear($slot) [add_cell INVx1_ASAP7_75t_R eco1_clear_$slot [list A $clear_n($slot)]]
  set open_next($slot) [add_cell AOI22x1_ASAP7_75t_R eco1_open_next_$slot \
    [list A1 $clear($slot) A2 $event_open_n B1 $clear_n($slot) B2 $open_n($slot)]]
  set register [instance [lindex $open_names $slot]]
  set open_d [add_cell AND2x2_ASAP7_75t_R eco1_open_d_$slot [list A $open_next($slot) B $keep_open]]
  connect $register D $open_d
  set open($slot) [add_cell INVx1_ASAP7_75t_R eco1_open_$slot [list A $open_n($slot)]]
}

# EMPTY SEND
# Decoded at slot cycle 171 of the next slot, as the send of a jet with words
for {set slot 0} {$slot < 4} {incr slot} {
  set empty($slot) [add_cell AND2x2_ASAP7_75t_R eco1_empty_$slot [list A $valid_n($slot) B $open($slot)]]
}
set empty_early [add_cell AO222x2_ASAP7_75t_R eco1_empty_select_low \
  [list A1 $empty(0) A2 $decode(1) B1 $empty(1) B2 $decode(2) C1 $empty(2) C2 $decode(3)]]
set empty_selected [add_cell AO21x1_ASAP7_75t_R eco1_empty_select \
  [list A1 $empty(3) A2 $decode(0) B $empty_early]]
set cycle_ones [add_cell OR5x1_ASAP7_75t_R eco1_cycle_ones \
  [list A $cycle_n(0) B $cycle_n(1) C $cycle_n(3) D $cycle_n(5) E $cycle_n(7)]]
set cycle_ones_n [add_cell INVx1_ASAP7_75t_R eco1_cycle_ones_n [list A $cycle_ones]]
set empty_due [add_cell AND5x2_ASAP7_75t_R eco1_empty_due \
  [list A $cycle_n(2) B $cycle_n(4) C $cycle_n(6) D $cycle_ones_n E $empty_selected]]
# Its loads lie at the scheduler and at the send register, so it stays by the registers it decodes
dict set by_drivers [[driver $empty_due] getInst] 1
set reset_n [add_cell INVx1_ASAP7_75t_R eco1_reset_n [list A $reset]]
set empty_d [add_cell AND2x2_ASAP7_75t_R eco1_empty_d [list A $empty_due B $reset_n]]
connect [instance $empty_name] D $empty_d
set send_empty [add_cell INVx1_ASAP7_75t_R eco1_send_empty [list A $register_n($empty_name)]]
add_cell OR3x1_ASAP7_75t_R eco1_empty_enable_or [list A $reset B $empty_due C $send_empty Y $empty_enable] ""

# SEND WORD
# ~(send | send_empty & ~flush): a re-lock seen as flush drops the empty word decoded beside it
set send [add_cell INVx1_ASAP7_75t_R eco1_send [list A $send_n]]
set send_word_n [add_cell AOI21x1_ASAP7_75t_R eco1_send_word_n [list A1 $send_empty A2 $flush_n B $send]]

# The OR2 of reset and ~send that feeds out_valid and the header bits of out_data
set valid_or [logic_ahead [instance u_output.out_valid\$_SDFF_PP0_] D]
require {[string match OR2x* [master_of $valid_or]]} \
  "out_valid is not fed by an OR2 but by [master_of $valid_or]"
set header_nor [logic_ahead [instance u_output.out_data\[55\]\$_SDFF_PP0_] D]
require {[string match NOR2x* [master_of $header_nor]]} "out_data\[55\] is not fed by a NOR2"
set header_or [logic_ahead $header_nor B]
require {$header_or eq $valid_or} "the header bits do not share out_valid's OR2"
set send_pin {}
foreach pin {A B} {
  if {[pin_net $valid_or $pin] eq $send_n} {
    set send_pin $pin
  }
}
require {$send_pin ne ""} "[$valid_or getName] does not read send"
[$valid_or findITerm $send_pin] disconnect
connect $valid_or $send_pin $send_word_n

# The inverter of send in front of the port gate's OR3
set port_gate [instance u_output.u_port_gate.u_cell]
set port_or [logic_ahead $port_gate ENA]
require {[string match OR3x* [master_of $port_or]]} "the port gate's enable is not an OR3"
set port_inverter {}
foreach pin {A B C} {
  set cell [[driver [pin_net $port_or $pin]] getInst]
  if {[string match INV* [master_of $cell]] && [pin_net $cell A] eq $send_n} {
    set port_inverter $cell
  }
}
require {$port_inverter ne ""} "no inverter of send ahead of the port gate"
require {[llength [[pin_net $port_inverter Y] getITerms]] == 2} "the inverter of send has other loads"
[$port_inverter findITerm A] disconnect
connect $port_inverter A $send_word_n

# GATE ENABLES
# An OR in front of each enable, so the slot contexts also load at the slot's start and the send
# registers at an empty send
proc widen_enable {gate term name} {
  set enable [pin_net $gate ENA]
  [$gate findITerm ENA] disconnect
  set widened [add_cell OR2x2_ASAP7_75t_R $name [list A $enable B $term]]
  connect $gate ENA $widened
}
widen_enable $send_gate $empty_due eco1_send_enable
for {set slot 0} {$slot < 4} {incr slot} {
  widen_enable $context_gate($slot) $clear($slot) eco1_context_enable_$slot
}

# CONTEXT CROSSING
# The word's crossing number with a word in the port register, else the open event's
# port_valid's own QN is a small flop's and feeds the framing, so the twelve selects get a buffer
set present_copy [add_cell BUFx4_ASAP7_75t_R eco1_present_n [list A $present_n]]
set present [add_cell INVx2_ASAP7_75t_R eco1_present [list A $present_copy]]
set replaced_data {}
for {set bit 0} {$bit < 12} {incr bit} {
  set crossing [add_cell AOI22x1_ASAP7_75t_R eco1_context_crossing_$bit \
    [list A1 $present_copy A2 $event_n($bit) B1 $present B2 $word_n($bit)]]
  for {set slot 0} {$slot < 4} {incr slot} {
    set register [instance "u_scheduler.jet_crossing\[[expr {12 * $slot + $bit}]\]\$_DFFE_PP_"]
    dict set replaced_data [[pin_net $register D] getName] 1
    [$register findITerm D] disconnect
    connect $register D $crossing
  }
}

# DEAD CELLS
# Buffers and inverters of the old crossing data that now drive nothing are removed, with their nets
set removed {}
set unloaded [lmap name [dict keys $replaced_data] {$block findNet $name}]
while {[llength $unloaded]} {
  set net [lindex $unloaded 0]
  set unloaded [lrange $unloaded 1 end]
  if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 0} continue
  set inst [[driver $net] getInst]
  require {[regexp {^(BUF|INV|HB)} [master_of $inst]]} "[$inst getName] lost its loads but is no buffer"
  set input [pin_net $inst A]
  lappend removed "[$inst getName] [master_of $inst]"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend unloaded $input
}
puts "eco1: removed [llength $removed] cells: $removed"

# SCAN
# New registers follow their neighbour in its chain, each shifting into the next. The hop to the old
# successor keeps its hold buffers and starts from the last new register.
proc scan_hop {register} {
  foreach iterm [[pin_net $register QN] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $iterm]
    }
    set cell [$iterm getInst]
    while {[regexp {^(BUF|HB)} [master_of $cell]]} {
      set next {}
      foreach load [[pin_net $cell Y] getITerms] {
        if {[$load isInputSignal]} {
          set next $load
        }
      }
      if {$next eq ""} break
      if {[[$next getMTerm] getName] eq "SI"} {
        return [list $iterm $next]
      }
      set cell [$next getInst]
    }
  }
  error "eco1: no scan successor of [$register getName]"
}

proc insert_in_chain {neighbour names} {
  lassign [scan_hop $neighbour] hop_start successor_si
  set net [pin_net $neighbour QN]
  $hop_start disconnect
  foreach name $names {
    connect [instance $name] SI $net
    set net $::register_n($name)
  }
  $hop_start connect $net
  lappend ::successors [[$successor_si getInst] getName]/SI
  puts "eco1: [$neighbour getName], then $names, then [[$successor_si getInst] getName]"
}
set successors {}
insert_in_chain $open_neighbour $open_names
insert_in_chain $empty_neighbour [list $empty_name]

set chains [open $chains_in]
set lines [split [string trim [read $chains]] \n]
close $chains
foreach {neighbour names} [list $open_neighbour $open_names $empty_neighbour [list $empty_name]] {
  set listed [lsearch -regexp $lines "^\\d+ [string map {\\ \\\\ [ \\[ ] \\] \$ \\\$ . \\.} [$neighbour getName]]\$"]
  require {$listed >= 0} "[$neighbour getName] is not in $chains_in"
  set chain [lindex [lindex $lines $listed] 0]
  set inserted [lmap name $names {string cat "$chain " [escaped $name]}]
  set lines [linsert $lines [expr {$listed + 1}] {*}$inserted]
}
set chains [open $eco_dir/scan_chains.txt w]
puts $chains [join $lines \n]
close $chains

# PLACEMENT
# Each new cell goes on a run of fillers near its loads, of the fillers' threshold flavour, so that
# no implant changes and no placed cell moves. A run's leftover site gets a filler of the same flavour.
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

proc flavour {master} {
  regsub {.*_ASAP7_75t_} $master {}
}

# A new register sits by the register it joins, a gate by the loads it drives, or failing that by
# the drivers of its inputs
proc centroid {cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [$cell getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc placed_neighbours {inst side} {
  set cells {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$side eq "loads" && [$iterm isOutputSignal]} {
      lappend cells {*}[lmap other [$net getITerms] {$other getInst}]
    } elseif {$side eq "drivers" && [$iterm isInputSignal]} {
      lappend cells [[driver $net] getInst]
    }
  }
  set placed {}
  foreach cell $cells {
    if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
      lappend placed $cell
    }
  }
  return $placed
}

proc target_of {inst fallback} {
  if {[dict exists $::anchors $inst]} {
    return [centroid [list [dict get $::anchors $inst]]]
  }
  if {[dict exists $::by_drivers $inst]} {
    set cells [placed_neighbours $inst drivers]
  } else {
    set cells [placed_neighbours $inst loads]
  }
  if {![llength $cells] && $fallback} {
    set cells [placed_neighbours $inst drivers]
  }
  if {![llength $cells]} {
    return {}
  }
  centroid $cells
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
      set cost [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$cost >= $best_cost} continue
      # Walk the run of abutted fillers of one flavour from here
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
  if {$best eq ""} {
    error "eco1: no run of fillers near [$inst getName]"
  }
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
  # The leftover sites get fillers of the same flavour
  set gap_x [expr {$x + $width}]
  while {$gap_x < $end} {
    set sites [expr {($end - $gap_x) / $site_width}]
    set filler [expr {$sites >= 2 ? "FILLER_ASAP7_75t_$kind" : "FILLERxp5_ASAP7_75t_$kind"}]
    set cell [odb::dbInst_create $block [$db findMaster $filler] ECO1_FILL_[incr filler_count]]
    $cell setOrient [dict get $row_orient $y]
    $cell setLocation $gap_x $y
    $cell setPlacementStatus PLACED
    set gap_x [expr {$gap_x + [[$cell getMaster] getWidth]}]
  }
  return [list [$inst getName] [[$inst getMaster] getName] $x $y]
}

# Widest first. A cell waits for its loads to be placed while any other cell can go.
proc place_new {cells} {
  set placed {}
  set pending [lsort -decreasing -command {apply {{a b} {expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}}}} $cells]
  while {[llength $pending]} {
    set waiting {}
    foreach inst $pending {
      set target [target_of $inst false]
      if {$target eq ""} {
        lappend waiting $inst
      } else {
        lappend placed [place_on_fillers $inst $target]
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      set inst [lindex $waiting 0]
      set target [target_of $inst true]
      require {$target ne ""} "[$inst getName] has no placed neighbour"
      lappend placed [place_on_fillers $inst $target]
      set waiting [lrange $waiting 1 end]
    }
    set pending $waiting
  }
  return $placed
}
set placement_log [place_new $eco_cells]
global_connect
puts "eco1: placed [llength $placement_log] cells and $filler_count fillers"
check_placement -verbose

# ROUTE
# Nets whose pins changed since the snapshot lose their wires and are routed again
proc route_changes {} {
  global block nets_before signal_layers droute_end_iteration eco_dir
  set touched {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set touched $name $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "eco1: [dict size $touched] nets to route"
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $droute_end_iteration -output_drc $eco_dir/eco1_drc.rpt -verbose 1
  return [lsort [dict keys $touched]]
}

# Extraction drops the router's patches, so the database and its views are written first
proc write_views {} {
  global block eco_dir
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
  define_process_corner -ext_model_index 0 rules
  extract_parasitics -ext_model_file $::extraction_rules
  foreach corner {slow fast} {
    write_spef $eco_dir/eco_$corner.spef
    read_spef -corner $corner $eco_dir/eco_$corner.spef
  }
}

# TOUCHED ENDPOINTS
# Every register and gate input that the change drives or rewired, with the chain successors
set endpoints {}
foreach inst $eco_cells {
  if {[regexp {^(SDFH|ICG)} [master_of $inst]]} {
    foreach pin {D SI ENA} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend endpoints [$inst getName]/$pin
      }
    }
  }
}
foreach gate [concat $send_gate [lmap slot {0 1 2 3} {set context_gate($slot)}] $port_gate] {
  lappend endpoints [$gate getName]/ENA
}
lappend endpoints [[instance u_output.out_valid\$_SDFF_PP0_] getName]/D
for {set bit 50} {$bit < 64} {incr bit} {
  lappend endpoints [[instance "u_output.out_data\[$bit\]\$_SDFF_PP0_"] getName]/D
}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend endpoints [[instance "u_scheduler.jet_crossing\[$bit\]\$_DFFE_PP_"] getName]/D
}
lappend endpoints {*}$successors

proc time_endpoints {round} {
  global endpoints eco_dir setup_slack_margin eco_hold_margin
  set misses {}
  set report [open $eco_dir/eco1_endpoints.rpt w]
  puts $report "round $round"
  foreach name $endpoints {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set verdict ok
    if {$setup < $setup_slack_margin || $hold < $eco_hold_margin} {
      set verdict MISS
      lappend misses $name $setup $hold
    }
    puts $report [format "%-4s %-52s setup %8.1f hold %8.1f" $verdict [get_full_name $pin] $setup $hold]
  }
  close $report
  puts "eco1: round $round, [llength $endpoints] touched endpoints, [expr {[llength $misses] / 3}] missed"
  return $misses
}

set routed [route_changes]
write_views
set misses [time_endpoints 0]

# REPAIR
# Only touched endpoints are repaired, and only for hold, by a buffer ahead of the pin that is placed
# on fillers like the rest. Release 1.0's cells keep their sizes, so a setup miss stops the stage.
set hold_buffers {}
for {set round 1} {[llength $misses] && $round <= 3} {incr round} {
  global_route -start_incremental
  foreach {name setup hold} $misses {
    require {$setup >= $setup_slack_margin} "setup misses at $name by [expr {$setup_slack_margin - $setup}] ps"
    set buffer_name eco1_hold_[llength $hold_buffers]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $name] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    set buffer {}
    foreach inst [$block getInsts] {
      if {[string match ${buffer_name}* [$inst getName]]} {
        set buffer $inst
      }
    }
    require {$buffer ne ""} "no buffer ahead of $name"
    lappend hold_buffers $buffer
    set load [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    lappend placement_log [place_on_fillers $buffer [centroid [list $load]]]
  }
  lappend routed {*}[route_changes]
  write_views
  set misses [time_endpoints $round]
}
require {![llength $misses]} "touched endpoints still miss after three rounds"
report_check_types -max_slew -max_capacitance -violators > $eco_dir/eco1_electrical.rpt
set electrical [open $eco_dir/eco1_electrical.rpt]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
require {$violations == 0} "$violations slew or load violations, see $eco_dir/eco1_electrical.rpt"
check_placement -verbose
check_antennas -report_file $eco_dir/eco1_antennas.rpt

# REPORTS
set routed [lsort -unique $routed]
set report [open $eco_dir/eco1_changes.rpt w]
puts $report "cells before $cells_before after [llength [$block getInsts]]"
puts $report "removed [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}
puts $report "placed [llength $placement_log], fillers added $filler_count, hold buffers [llength $hold_buffers]"
foreach line $placement_log {
  puts $report "  placed $line"
}
puts $report "nets routed again [llength $routed]"
foreach name $routed {
  puts $report "  net $name"
}
close $report
report_wns > $eco_dir/eco1_slack.rpt
report_tns >> $eco_dir/eco1_slack.rpt
report_worst_slack -max >> $eco_dir/eco1_slack.rpt
report_worst_slack -min >> $eco_dir/eco1_slack.rpt
report_checks -path_delay max -through [get_pins eco1_*/Y] -group_path_count 5 >> $eco_dir/eco1_slack.rpt
report_checks -path_delay min -through [get_pins eco1_*/Y] -group_path_count 5 >> $eco_dir/eco1_slack.rpt
