set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the port at the root of its clock net, traced back through clock gates and buffers
proc clock_root {net} {
  global root_of
  set start [$net getName]
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set root ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set root_of($start) $root
  return $root
}

set flops(clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk ring_clk}} {
    error "scan stitch: [$inst getName] is clocked from '$root'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops($root) [list $inst $x $y]
}
puts "scan stitch: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk"

# ORDER
# A chain climbs the west half of its stripe and comes back down the east half, so both of its
# ends lie at the south edge next to its pins. Within bands of eight rows the direction alternates.
proc snake {flops north} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set band [expr {int(floor($y / 2.16))}]
    if {!$north} {
      set band [expr {-$band}]
    }
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc stripe_order {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [snake [lrange $by_x 0 [expr {$half - 1}]] 1] [snake [lrange $by_x $half end] 0]
}

# North-south outline: a chain runs east along the north half of its stripe and back west along the
# south half, so both of its ends lie at the west edge next to its pins. Within columns of 2.16 um the
# direction alternates. The stripes run from north to south, the clk chains' first and the two ring_clk
# chains' apart.
proc column_snake {flops east} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {int(floor($x / 2.16))}]
    if {!$east} {
      set column [expr {-$column}]
    }
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $flop]
  }
  lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

proc band_order {flops} {
  set by_y [lsort -real -decreasing -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  concat [column_snake [lrange $by_y 0 [expr {$half - 1}]] 1] [column_snake [lrange $by_y $half end] 0]
}

# Flops cut into equal stripes along one axis: index 1 (x, west first) or 2 (y, north first)
proc stripes {flops index count} {
  set sorted [lsort -real -index $index $flops]
  if {$index == 2} {
    set sorted [lreverse $sorted]
  }
  set total [llength $sorted]
  set result {}
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    lappend result [lrange $sorted [expr {$stripe * $total / $count}] [expr {($stripe + 1) * $total / $count - 1}]]
  }
  return $result
}

set clock_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain ni $scan_ring_chains} {
    lappend clock_chains $chain
  }
}
if {$scan_pin_edge eq "west"} {
  foreach chain $clock_chains stripe [stripes $flops(clk) 2 [llength $clock_chains]] {
    set chain_order($chain) [band_order $stripe]
  }
  foreach chain $scan_ring_chains stripe [stripes $flops(ring_clk) 2 [llength $scan_ring_chains]] {
    set chain_order($chain) [band_order $stripe]
  }
} else {
  foreach chain $clock_chains stripe [stripes $flops(clk) 1 [llength $clock_chains]] {
    set chain_order($chain) [stripe_order $stripe]
  }
  foreach chain $scan_ring_chains stripe [stripes $flops(ring_clk) 1 [llength $scan_ring_chains]] {
    set chain_order($chain) [stripe_order $stripe]
  }
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend chains $chain_order($chain)
}

# A chain must not end on the first stage of a synchronizer, so such a flop moves one place back
proc settle_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *first_stage* [[lindex $order $index 0] getName]]} {
      break
    }
  }
  set tail [lindex $order $index]
  concat [lreplace $order $index $index] [list $tail]
}

# STITCH
set buffer_master [$db findMaster BUFx2_ASAP7_75t_[lindex $vt_flavours 0]]
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set record [open $report_dir/scan_chains.txt w]
set dead_nets {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [settle_end [lindex $chains $chain]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $record "$chain [$inst getName]"
  }

  # The scan output keeps a buffer next to its port; the one that synthesis put on the tied-off port is reused
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    lappend dead_nets [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
  }
}
close $record

# Tie cells whose only loads were the scan output buffers go
foreach net [lsort -unique $dead_nets] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && ![llength [$net getBTerms]]} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
puts "scan stitch: $scan_chains chains, [lmap chain $chains { llength $chain }] flops"

# SCAN ENABLE TREE
# The loads are split at the median of the longer side until each group has at most
# scan_enable_fanout pins, and each group gets a buffer at its centre; the buffers are grouped
# alike, level by level, until the port drives a single group.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]
}

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Timing-driven placement has already buffered scan_en, with buffers and inverter pairs, by its own
# lights; that tree is taken apart first
proc enable_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set out [[$inst findITerm Y] getNet]
      lappend found {*}[enable_loads $out [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
      lappend ::old_tree $inst $out
    } elseif {$inverted} {
      error "scan stitch: [$inst getName] ($master) reads scan_en inverted"
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set scan_enable [$block findNet scan_en]
set old_tree {}
set leaves [enable_loads $scan_enable 0]
foreach {inst net} $old_tree {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $leaves {
  $iterm connect $scan_enable
}
set loads [lmap iterm $leaves { iterm_place $iterm }]
set tree_master [$db findMaster BUFx4_ASAP7_75t_[lindex $vt_flavours 0]]
set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set index 0
  foreach group [split_groups $loads $scan_enable_fanout] {
    set name "scan_enable_${level}_$index"
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $tree_master "${name}_buffer"]
    set x 0.0
    set y 0.0
    foreach item $group {
      lassign $item iterm item_x item_y
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + $item_x / [llength $group]}]
      set y [expr {$y + $item_y / [llength $group]}]
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    lappend next [iterm_place [$buffer findITerm A]]
    incr index
  }
  puts "scan enable tree: level $level, $index buffers"
  set loads $next
  incr level
}

# The new buffers take their supplies
global_connect
