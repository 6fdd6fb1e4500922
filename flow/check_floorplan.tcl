source flow/settings.tcl
set stage $::env(STAGE)
set def_file $::env(DEF)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set misses 0

proc miss {text} {
  puts "MISS: $text"
  incr ::misses
}

proc pass {text} {
  puts "ok: $text"
}

proc um {value} {
  expr {$value / $::dbu}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect / $die_aspect - 1) > 0.01} {
  miss [format "die aspect %.3f, planned %.3f within 1%%" $aspect $die_aspect]
} else {
  pass [format "die %.2f x %.2f um, aspect %.3f" $die_width $die_height $aspect]
}

# UTILIZATION
# Standard cells with taps, without fillers, plus the SRAMs, over the core. The band holds on the
# routed layout; before routing the figure is only reported.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set figure [format "utilization %.1f%% at %s (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] $stage $cell_area $macro_area $core_area]
if {$stage ne "routed"} {
  puts "check: $figure"
} elseif {abs($utilization - $core_utilization) > 0.01} {
  miss [format "%s, outside %.0f +/- 1%%" $figure [expr {100 * $core_utilization}]]
} else {
  pass $figure
}

# MACROS
# Planned orientation and the channel that each pin side faces, in um (0: at least 14)
set plan {
  u_cr0 {MY 0}  u_cr1 {MY 0}  u_img0 {MY 14}  u_img1 {MY 14}  u_img2 {MY 14}  u_img3 {MY 14}
  u_cw {R0 14}  u_fm0 {MY 30}  u_fm1 {R0 30}  u_dw0 {R0 16}  u_dw1 {R0 0}
}
# North-south outline: the west column in MY and the east column in R0, the FM and DW pairs facing each
# other across the core less two macro widths
if {$outline eq "north_south"} {
  set pair_channel [format %.2f [expr {[um [$core dx]] - 2 * 33.25}]]
  set plan [list u_cr0 {MY 0} u_cr1 {R0 0} u_img0 {MY 0} u_img1 {MY 0} u_img2 {MY 0} u_img3 {MY 0} \
    u_cw {R0 0} u_fm0 [list MY $pair_channel] u_fm1 [list R0 $pair_channel] \
    u_dw0 [list MY $pair_channel] u_dw1 [list R0 $pair_channel]]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc tag_of {inst} {
  if {[regexp {(?:^|[./])(u_(?:cr|img|cw|fm|dw)[0-9]*)[./]} [$inst getName] -> tag]} {
    return $tag
  }
  return ""
}

# Free width in front of an edge of a macro: to the nearest macro whose span overlaps, or to the core edge
proc free_width {inst side} {
  set box [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set limit [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $::macros {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMax] <= [$box yMin] || [$obox yMin] >= [$box yMax]} continue
    if {$side eq "west" && [$obox xMax] <= [$box xMin]} {
      set limit [expr {min($limit, [$box xMin] - [$obox xMax])}]
    }
    if {$side eq "east" && [$obox xMin] >= [$box xMax]} {
      set limit [expr {min($limit, [$obox xMin] - [$box xMax])}]
    }
  }
  um $limit
}

set found {}
foreach inst $macros {
  set tag [tag_of $inst]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} {
    miss "[$inst getName] is $orient; only R0 and MY are allowed"
  }
  if {![dict exists $plan $tag]} {
    miss "[$inst getName] is not in the floorplan plan"
    continue
  }
  dict set found $tag 1
  lassign [dict get $plan $tag] planned_orient channel
  if {$orient ne $planned_orient} {
    miss "$tag is $orient, planned $planned_orient"
  }

  # Signal pins lie on the west edge of the master, so on the east edge once mirrored
  set pin_side [expr {$orient eq "MY" ? "east" : "west"}]
  set back_side [expr {$orient eq "MY" ? "west" : "east"}]
  set width [free_width $inst $pin_side]
  if {$width < 14.0 - 0.01} {
    miss [format "%s pins face only %.2f um of channel (%s)" $tag $width $pin_side]
  } elseif {$channel > 0 && abs($width - $channel) > 0.5} {
    miss [format "%s channel is %.2f um, planned %.0f" $tag $width $channel]
  } else {
    pass [format "%s %s, pins %s onto %.2f um" $tag $orient $pin_side $width]
  }

  # A back edge either abuts or leaves room for rows with taps
  set back [free_width $inst $back_side]
  if {$back > 0.01 && $back < 14.0 - 0.01} {
    miss [format "%s leaves a gap of %.2f um on its %s side" $tag $back $back_side]
  }

  # KEEP-OUTS
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [um [$halo xMin]] < 0.5} {
    miss "$tag has no halo"
  }
  set box [$inst getBBox]
  set keep [expr {round(0.5 * $dbu)}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > [$box xMin] - $keep && [$rbox xMin] < [$box xMax] + $keep &&
        [$rbox yMax] > [$box yMin] - $keep && [$rbox yMin] < [$box yMax] + $keep} {
      miss "row [$row getName] runs into the keep-out of $tag"
      break
    }
  }
}
dict for {tag value} $plan {
  if {![dict exists $found $tag]} {
    miss "no macro $tag"
  }
}

# PINS
proc pin_edge {bterm} {
  set box [$bterm getBBox]
  set die [[ord::get_db_block] getDieArea]
  set tolerance [expr {round(0.2 * $::dbu)}]
  if {[$box yMax] >= [$die yMax] - $tolerance} { return north }
  if {[$box yMin] <= [$die yMin] + $tolerance} { return south }
  if {[$box xMin] <= [$die xMin] + $tolerance} { return west }
  if {[$box xMax] >= [$die xMax] - $tolerance} { return east }
  return inside
}

set die_box [$block getDieArea]
proc macro_box {tag} {
  foreach inst $::macros {
    if {[tag_of $inst] eq $tag} {
      return [$inst getBBox]
    }
  }
}
set edge_misses 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {$outline eq "north_south"} {
    switch -glob $name {
      clk - rst_n { set want east }
      in_* { set want north }
      out_* { set want south }
      default { set want west }
    }
  } else {
    switch -glob $name {
      clk - rst_n { set want north }
      in_* { set want west }
      out_* { set want east }
      default { set want south }
    }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $want} {
    miss "pin $name on the $edge edge, planned $want"
    incr edge_misses
    continue
  }
  set box [$bterm getBBox]
  set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$outline eq "north_south"} {
    if {$want eq "east" && abs($middle_y - [$die_box yCenter]) > 0.05 * [$die_box dy]} {
      miss "pin $name is off the east centre"
    }
    if {$want eq "north" && ($middle_x < [[macro_box u_cr0] xMax] || $middle_x > [[macro_box u_cr1] xMin])} {
      miss "pin $name is not between CR0 and CR1"
    }
    if {$want eq "south" && ($middle_x < [[macro_box u_dw0] xMax] || $middle_x > [[macro_box u_dw1] xMin])} {
      miss "pin $name is not between DW0 and DW1"
    }
    if {$want eq "west" && ($middle_y < [[macro_box u_dw0] yMax] || $middle_y > [[macro_box u_fm0] yMin])} {
      miss "pin $name is not in the band between DW0 and FM0"
    }
  } else {
    if {$want eq "north" && abs($middle_x - [$die_box xCenter]) > 0.05 * [$die_box dx]} {
      miss "pin $name is off the north centre"
    }
    if {$want eq "west" && ($middle_y < [[macro_box u_cr1] yMax] || $middle_y > [[macro_box u_cr0] yMin])} {
      miss "pin $name is not between CR1 and CR0"
    }
    if {$want eq "east" && ($middle_y < [[macro_box u_dw1] yMax] || $middle_y > [[macro_box u_dw0] yMin])} {
      miss "pin $name is not between DW1 and DW0"
    }
  }
  foreach pin_box [[lindex [$bterm getBPins] 0] getBoxes] {
    if {[[$pin_box getTechLayer] getName] ni {M4 M5}} {
      miss "pin $name is on [[$pin_box getTechLayer] getName]"
    }
  }
}
if {$edge_misses == 0} {
  pass "[llength [$block getBTerms]] pins on their planned edges"
}

# ROUTING LAYERS
if {$top_signal_layer ne "M7" || [lindex [split $signal_layers -] end] ne "M7" ||
    [lindex [split $clock_layers -] end] ni {M5 M6 M7}} {
  miss "settings route signals up to $signal_layers and clocks up to $clock_layers, planned M7"
} else {
  pass "signal layers $signal_layers, clock layers $clock_layers"
}
# Signal wiring is read from the DEF's NETS section, since the database gives no list of a wire's shapes
set channel [open $def_file]
set text [read $channel]
close $channel
set first [string first "\nNETS " $text]
set last [string first "\nEND NETS" $text]
if {$first >= 0 && $last > $first} {
  set high [regexp -all {\s(M8|M9|Pad)\s} [string range $text $first $last]]
  if {$high} {
    miss "$high signal wire segments or vias on M8 and above"
  } else {
    pass "no signal wiring above M7"
  }
} elseif {$stage eq "routed"} {
  miss "no NETS section in $def_file"
}

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan loads of a net, through buffers and inverters: SI pins and scan_out ports
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[scan_loads $out]
      }
    }
  }
  return $loads
}

if {$stage eq "place"} {
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set chained 0
  set chain_misses 0
  set chain_lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      miss "no port scan_in\[$chain\]"
      incr chain_misses
      continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last ""
    set end ""
    while {1} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        miss "chain $chain: [llength $loads] scan loads after $length flops"
        incr chain_misses
        break
      }
      lassign [lindex $loads 0] kind target
      if {$kind eq "port"} {
        set end $target
        break
      }
      incr length
      set last $target
      dict set domains [clock_root [[$target findITerm CLK] getNet]] 1
      set net [[$target findITerm QN] getNet]
      if {$length > $scan_flops} {
        miss "chain $chain does not end"
        break
      }
    }
    incr chained $length
    dict lappend chain_lengths [expr {$chain in $scan_ring_chains ? "ring_clk" : "clk"}] $length
    set want [expr {$chain in $scan_ring_chains ? "ring_clk" : "clk"}]
    if {$end ne "scan_out\[$chain\]"} {
      miss "chain $chain ends at '$end'"
      incr chain_misses
    }
    if {[dict keys $domains] ne [list $want]} {
      miss "chain $chain runs on [dict keys $domains], planned $want"
      incr chain_misses
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      miss "chain $chain ends on a synchronizer's first stage"
      incr chain_misses
    }
    puts "chain $chain: $length flops on [dict keys $domains]"
  }
  dict for {domain lengths} $chain_lengths {
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - [tcl::mathfunc::min {*}$lengths] > 1} {
      miss "chains on $domain are unbalanced: $lengths"
    } else {
      pass "[llength $lengths] chains on $domain, the longest $longest flops"
    }
  }
  if {$chained != $scan_flops} {
    miss "chains hold $chained of $scan_flops scan flops"
  } elseif {$chain_misses == 0} {
    pass "16 chains hold all $scan_flops scan flops"
  }
}

if {$misses} {
  puts "floorplan check: $misses misses in $def_file"
  exit 1
}
puts "floorplan check: all passed in $def_file"
exit 0
