# MACROS
# Two columns along the long edges: the west column in MY with its pins east, the east column in R0 with
# its pins west, so every pin side faces the core. From the north: the constituent stores beside the front
# end, then the IMG stack (west) and CW (east), then FM0 and FM1 beside the spine, and DW0 and DW1 in
# the south corners beside the output stage. The band between the FM and DW rows holds the array.
lassign [macro_size u_cr0] store_width store_height
lassign [macro_size u_img0] image_width image_height
lassign [macro_size u_cw] weight_width weight_height
lassign [macro_size u_fm0] feature_width feature_height
lassign [macro_size u_dw0] dense_width dense_height

set store_y [expr {$core_top - $store_height}]
put_macro u_cr0 $core_left $store_y MY
put_macro u_cr1 [expr {$core_right - $store_width}] $store_y R0
for {set index 0} {$index < 4} {incr index} {
  put_macro u_img$index $core_left \
    [expr {$store_y - $stack_gap - ($index + 1) * $image_height - $index * $image_gap}] MY
}
set image_bottom [expr {$store_y - $stack_gap - 4 * $image_height - 3 * $image_gap}]
set weight_y [expr {$store_y - $stack_gap - $weight_height}]
put_macro u_cw [expr {$core_right - $weight_width}] $weight_y R0

set feature_y [expr {min($image_bottom, $weight_y) - $stack_gap - $feature_height}]
put_macro u_fm0 $core_left $feature_y MY
put_macro u_fm1 [expr {$core_right - $feature_width}] $feature_y R0
put_macro u_dw0 $core_left $core_bottom MY
put_macro u_dw1 [expr {$core_right - $dense_width}] $core_bottom R0

set feature_channel [expr {$core_width - 2 * $feature_width}]
set dense_channel [expr {$core_width - 2 * $dense_width}]
puts [format "floorplan: FM channel %.2f um, DW channel %.2f um, band %.2f um" $feature_channel $dense_channel \
  [expr {$feature_y - $core_bottom - $dense_height}]]

# PINS
# A release that keeps an earlier layout's abstract copies its pins (release 4.1 keeps release 4.0's)
if {[info exists pin_source_def]} {
  copy_signal_pins $pin_source_def
} else {
  # The constituents enter at the north centre and the scores leave at the south centre, between the
  # macro columns. clk and rst_n sit at the east centre, in the band beside the array, so the trunk to the
  # die centre is as long as release 1.0's.
  set centre_x [expr {$die_width / 2}]
  set centre_y [expr {$die_height / 2}]
  set_io_pin_constraint -pin_names {clk rst_n} -region right:[expr {$centre_y - 4}]-[expr {$centre_y + 4}]
  set_io_pin_constraint -pin_names [concat in_valid [port_names {in_data[*]}]] \
    -region top:[expr {$centre_x - 24}]-[expr {$centre_x + 24}]
  set_io_pin_constraint -pin_names [concat out_valid [port_names {out_data[*]}]] \
    -region bottom:[expr {$centre_x - 24}]-[expr {$centre_x + 24}]

  # The ring and scan pins share the west band between DW0 and FM0. The clk chains' pins take its
  # northern and southern shares, in the order of their stripes from north to south, and the ring pins
  # the middle, with the two ring chains' pins at its ends.
  set band_low [expr {$core_bottom + $dense_height + 2 * $macro_halo}]
  set band_high [expr {$feature_y - 2 * $macro_halo}]
  set band [expr {$band_high - $band_low}]
  set share [expr {$band_scan_share * $band}]
  set clock_chains {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain ni $scan_ring_chains} {
      lappend clock_chains $chain
    }
  }
  set half [expr {[llength $clock_chains] / 2}]
  set slot [expr {$share / $half}]
  foreach chain $clock_chains {
    set position [lsearch $clock_chains $chain]
    if {$position < $half} {
      set top [expr {$band_high - $position * $slot}]
    } else {
      set top [expr {$band_low + $share - ($position - $half) * $slot}]
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_horizontal \
      -location [list 0 [expr {$top - 0.3 * $slot}]] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_horizontal \
      -location [list 0 [expr {$top - 0.7 * $slot}]] -force_to_die_boundary
  }
  set middle_high [expr {$band_high - $share}]
  set middle_low [expr {$band_low + $share}]
  lassign $scan_ring_chains north_ring south_ring
  place_pin -pin_name "scan_in\[$north_ring\]" -layer $pin_layer_horizontal \
    -location [list 0 [expr {$middle_high - 1.0}]] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$north_ring\]" -layer $pin_layer_horizontal \
    -location [list 0 [expr {$middle_high - 2.0}]] -force_to_die_boundary
  place_pin -pin_name "scan_in\[$south_ring\]" -layer $pin_layer_horizontal \
    -location [list 0 [expr {$middle_low + 2.0}]] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$south_ring\]" -layer $pin_layer_horizontal \
    -location [list 0 [expr {$middle_low + 1.0}]] -force_to_die_boundary
  set ring_ports [concat ring_clk ring_rst_n ring_in_valid ring_out_valid scan_en \
    [port_names {ring_in_data[*]}] [port_names {ring_out_data[*]}]]
  set_io_pin_constraint -pin_names $ring_ports -region left:[expr {$middle_low + 3.0}]-[expr {$middle_high - 3.0}]
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
}
