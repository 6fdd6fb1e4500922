source flow/common.tcl
read_physical_libraries
read_verilog $build_dir/synth.v
link_design $design_name
read_constraints
set_parasitic_model

# SCAN FLOPS
source flow/scan_swap.tcl

# CLOCK GATING
set gated 0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr gated
    }
  }
}
set report [open $report_dir/1_floorplan_gating.rpt w]
puts $report [format "flops behind clock gates: %d of %d (%.1f%%)" $gated $flops [expr {100.0 * $gated / $flops}]]
close $report

# CORE SIZE
# The core holds the routed cells (cell_growth times the scan netlist) and the macros at the planned
# utilization, shaped 2:1.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $core_utilization}]
# The die is die_aspect (2:1) wide over high, so a core of height h and margin m is a h + 2m (a - 1)
# wide. Heights step by 2.16 um (eight rows, and M4's track pitch), so the width, in steps of 0.432 um
# (sites and M5 tracks), then gives the area, and the aspect moves by under 1%.
set stretch [expr {2 * $core_margin * ($die_aspect - 1)}]
set core_height [expr {(-$stretch + sqrt($stretch ** 2 + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
set core_height [expr {2.16 * round($core_height / 2.16)}]
set core_width [expr {0.432 * round($core_area / $core_height / 0.432)}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
# A grade on a fixed outline (flow/settings_fast.tcl) takes that die and its core instead
if {[info exists fixed_die]} {
  lassign $fixed_die die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  puts [format "core size: fixed die %.3f x %.3f um, utilization %.1f%% planned by this netlist" \
    $die_width $die_height [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]
}
puts [format "core size: cells %.0f um2 (x%.3f), macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $cell_growth $macro_area $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Only R0 (pins west) and MY (pins east) are allowed; each pin side faces a channel of cells
proc find_macro {tag} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${tag}\[./\]" [$inst getName]]} {
      return $inst
    }
  }
  error "floorplan: no macro instance of $tag"
}

proc macro_size {tag} {
  set master [[find_macro $tag] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc put_macro {tag x y orient} {
  set inst [find_macro $tag]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $inst setHalo $halo $halo $halo $halo
}

set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

# PIN COPY
# A part that keeps an earlier release's pins copies every signal pin from that release's DEF; the
# copy is compared with its source box by box.
proc def_signal_pins {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set pins {}
  set section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  foreach entry [split $section ";"] {
    if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET\s.*\+\s+USE\s+SIGNAL\s.*\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N\s*$} \
           $entry -> name layer x1 y1 x2 y2 x y]} {
      lappend pins [list $name $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $pins
}

proc copy_signal_pins {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set source_pins [def_signal_pins $path]
  if {[llength $source_pins] == 0} {
    error "floorplan: no signal pin read from $path"
  }
  foreach pin $source_pins {
    lassign $pin name layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]] \
      -pin_size [list [expr {double($x2 - $x1) / $dbu}] [expr {double($y2 - $y1) / $dbu}]]
  }
  set copied 0
  foreach pin $source_pins {
    lassign $pin name layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: pin $name of $path is not a port of this netlist"
    }
    set boxes [lmap bpin [$bterm getBPins] { lmap box [$bpin getBoxes] { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
    if {$boxes ne [list [list [list $layer $x1 $y1 $x2 $y2]]]} {
      error "floorplan: pin $name is at $boxes, $path has $layer $x1 $y1 $x2 $y2"
    }
    incr copied
  }
  set signal_ports 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_ports
    }
  }
  if {$copied != $signal_ports} {
    error "floorplan: $copied pins copied for $signal_ports signal ports"
  }
  puts "floorplan: $copied signal pins copied from $path, each equal to its source"
}

# The north-south outline of release 4.0 places its macros and pins in flow/floorplan_ns.tcl
proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

if {$outline eq "north_south"} {
  source flow/floorplan_ns.tcl
} else {
  # North row from the east corner: DW0, dense channel, FM1, feature channel, FM0 and CW back to back,
  # image channel, the IMG stack. CR0 holds the west corner and the front end takes what is left between.
  lassign [macro_size u_dw0] dense_width dense_height
  lassign [macro_size u_fm1] feature_width feature_height
  lassign [macro_size u_cw] weight_width weight_height
  lassign [macro_size u_img0] image_width image_height
  lassign [macro_size u_cr0] store_width store_height

  set dw0_x [expr {$core_right - $dense_width}]
  set fm1_x [expr {$dw0_x - $dense_channel - $feature_width}]
  set fm0_x [expr {$fm1_x - $feature_channel - $feature_width}]
  set cw_x [expr {$fm0_x - $weight_width}]
  set image_x [expr {$cw_x - $image_channel - $image_width}]
  set front_end_width [expr {$image_x - $core_left - $store_width}]
  if {$front_end_width < 20} {
    error "floorplan: the north row leaves only $front_end_width um for the front end"
  }
  puts [format "front end width: %.2f um" $front_end_width]

  put_macro u_cr0 $core_left [expr {$core_top - $store_height}] MY
  for {set index 0} {$index < 4} {incr index} {
    put_macro u_img$index $image_x [expr {$core_top - ($index + 1) * $image_height - $index * $image_gap}] MY
  }
  put_macro u_cw $cw_x [expr {$core_top - $weight_height}] R0
  put_macro u_fm0 $fm0_x [expr {$core_top - $feature_height}] MY
  put_macro u_fm1 $fm1_x [expr {$core_top - $feature_height}] R0
  put_macro u_dw0 $dw0_x [expr {$core_top - $dense_height}] R0

  # South corners
  put_macro u_cr1 $core_left $core_bottom MY
  put_macro u_dw1 [expr {$core_right - $dense_width}] $core_bottom R0

  # PINS
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {$die_height / 2}]
  set west_low [expr {$core_bottom + $store_height + 2 * $macro_halo}]
  set west_high [expr {$core_top - $store_height - 2 * $macro_halo}]
  set east_low [expr {$core_bottom + $dense_height + 2 * $macro_halo}]
  set east_high [expr {$core_top - $dense_height - 2 * $macro_halo}]
  set south_low [expr {$core_left + $store_width + 2 * $macro_halo}]
  set south_high [expr {$core_right - $dense_width - 2 * $macro_halo}]

  if {[info exists pin_source_def]} {
    copy_signal_pins $pin_source_def
  } else {
    set_io_pin_constraint -pin_names {clk rst_n} -region top:[expr {$centre_x - 4}]-[expr {$centre_x + 4}]
    set_io_pin_constraint -pin_names [concat in_valid [port_names {in_data[*]}]] \
      -region left:[expr {max($west_low, $centre_y - 24)}]-[expr {min($west_high, $centre_y + 24)}]
    set_io_pin_constraint -pin_names [concat out_valid [port_names {out_data[*]}]] \
      -region right:$east_low-$east_high
    set ring_ports [concat ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en \
      [port_names {ring_in_data[*]}] [port_names {ring_out_data[*]}]]
    set_io_pin_constraint -pin_names $ring_ports -region bottom:[expr {$centre_x - 40}]-[expr {$centre_x + 40}]

    # Chain i takes the i-th stripe from the west and enters and leaves it at the south edge, where
    # its pins sit a quarter of the stripe in from either side. Chain 15 (ring_clk) sits by the ring pins.
    set stripe [expr {($south_high - $south_low) / ($scan_chains - 1)}]
    for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
      set west [expr {$south_low + $chain * $stripe}]
      place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$west + 0.25 * $stripe}] 0] -force_to_die_boundary
      place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
        -location [list [expr {$west + 0.75 * $stripe}] 0] -force_to_die_boundary
    }
    place_pin -pin_name "scan_in\[[lindex $scan_ring_chains 0]\]" -layer $pin_layer_vertical \
      -location [list [expr {$centre_x - 44}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[[lindex $scan_ring_chains 0]\]" -layer $pin_layer_vertical \
      -location [list [expr {$centre_x - 42}] 0] -force_to_die_boundary
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
  }
}

# TAPS
# Rows stop a halo short of every macro, which keeps the pin edges clear of cells
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -endcap_master TAPCELL_ASAP7_75t_[lindex $vt_flavours 0] \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The platform's default cuts stand too close for the V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# The SRAMs' supply pins run along M4 and join the grid through M5 straps over each macro. Each
# macro carries its own M6 and M7 straps up to the mesh, so that a small macro does not feed its
# whole current through one M7 strap of the core grid. The macro grid's halo stays narrow so that
# the rails beside a macro still meet the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo $sram_grid_halo
foreach {layer strap} [list M5 $macro_m5_strap M6 $macro_m6_strap M7 $macro_m7_strap] {
  add_pdn_stripe -grid sram -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
pdngen

# REPORTS
report_design_area > $report_dir/1_floorplan_area.rpt
write_stage 1_floorplan
