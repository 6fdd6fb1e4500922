# PLATFORM
set design_name bzura
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bzura"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set vt_flavours {L R SL}                       ;# the first gives taps and fillers
set macro_masters {fakeram7_128x64 fakeram7_64x28 fakeram7_64x256}
set func_sdc constraints/bzura_func.sdc
set shift_sdc constraints/bzura_shift.sdc

# The platform bars the smallest cells, which crowd the pins. DFFHQx4 has no scan twin, and
# repair keeps every clock gate at its synthesized size.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDFL*_ASAP7* DFFASRHQN*_ASAP7* ICG*_ASAP7*}

# FLOORPLAN
set outline east_west                          ;# north_south in release 4.0
set core_utilization 0.62                      ;# cells and macros over the core
set die_aspect 2.0                             ;# width over height
# Growth of the scan netlist's cell area to the routed cells with taps, measured on the last routed
# run (runs/08_outline.rst). The outline follows from it and stays fixed until the next routed run.
set cell_growth 1.087
set core_margin 2.16                           ;# die edge to core edge, eight rows
set site_name asap7sc7p5t
set macro_halo 1.08                            ;# keep-out around every macro
set image_channel 14.0                         ;# IMG stack pins to CW pins
# The IMG pins start 48 nm from the macro's edge, so abutted IMG macros left M4 spacing and
# short markers between a pin wire and the next macro. A gap of twelve M4 tracks clears it and
# keeps the pins of the lower macros on the M4 track grid.
set image_gap 0.576
set feature_channel 30.0                       ;# FM0 pins to FM1 pins
set dense_channel 16.0                         ;# FM1 back to DW0 pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set tap_distance 25

# POWER GRID
# Rails and the M5 and M6 straps are the platform's. The M8 and M9 mesh is sized for the array's
# 3.5 W/mm2 fed from bumps about 35 um apart, one on every third M9 strap of a net (3 x 11.52 um)
# and every sixth M8 strap. A resistor model of that mesh drops 5.7 mV, and the rails and straps
# below it 2 mV, against 15.75 mV (2.5%) per rail. M8 runs at half the pitch of M9 so that every
# 6 um IMG macro lies under an M8 strap of each net. M7 carries only the straps that join M6 to M8.
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 5.216 pitch 11.52 offset 1.92}
set m8_strap {width 0.8 spacing 2.08 pitch 5.76 offset 1.92}
set m9_strap {width 1.6 spacing 4.16 pitch 11.52 offset 1.92}
set macro_m5_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
set macro_m6_strap {width 0.288 spacing 0.336 pitch 1.248 offset 0.3}
set macro_m7_strap {width 0.544 spacing 1.76 pitch 4.608 offset 0.6}
set sram_grid_halo 0.1
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.096
set m8_m9_cut_pitch 0.114

# PLACEMENT
set place_density 0.68
set scan_chains 16
set scan_ring_chains {15}                      ;# chains on ring_clk
set scan_pin_edge south
set scan_enable_fanout 24

# SPARE CELLS
set spare_grid {9 5}                           ;# columns, rows

# CLOCK TREE
set clock_layers M5-M7
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set hold_slack_margin 10                       ;# ps

# ROUTING
set signal_layers M2-M7
set top_signal_layer M7
set layer_adjustment 0.25

# GRADE
# The fast grade (release 2.0), the low-power part (release 3.0) and the north-south outline (release
# 4.0) run these stages in build folders of their own, with BZURA_GRADE set to fast, lp or ns, and
# change only the settings in flow/settings_fast.tcl, flow/settings_lp.tcl or flow/settings_ns.tcl.
# The north-south outline keeps the low-power part's measures, so it reads both files.
if {[info exists ::env(BZURA_GRADE)] && $::env(BZURA_GRADE) eq "fast"} {
  source flow/settings_fast.tcl
}
if {[info exists ::env(BZURA_GRADE)] && $::env(BZURA_GRADE) in {lp ns}} {
  source flow/settings_lp.tcl
}
if {[info exists ::env(BZURA_GRADE)] && $::env(BZURA_GRADE) eq "ns"} {
  source flow/settings_ns.tcl
}
