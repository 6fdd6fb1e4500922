set build_dir [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/bzura"}]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]
set platform_dir [expr {[info exists env(PLATFORM_DIR)] ? $env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set lib_dir $platform_dir/lib/NLDM
file mkdir $build_dir/reports
set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF), and the macros come last
set vt_flavours {L R SL}
foreach vt $vt_flavours {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro {fakeram7_128x64 fakeram7_64x28 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Map flops to DFFHQN, which the floorplan swaps for SDFH, because DFFHQx4 has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* DFFASRHQN*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*}

# REGISTERS
# One for one with the RTL, for sign-off's register pairing
set_design_rules -same_polarity
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx2_ASAP7_75t_L

# DESIGN
read_rtl -top bzura [lsort [glob rtl/*.sv]]
link_design bzura
read_sdc -read_dir /opt/signoff constraints/bzura_func.sdc

# Keep the always-open gates of the port registers, which synthesis would turn into wires. They give
# the port registers the same insertion delay as their neighbours.
set_dont_touch [get_cells *.u_cell]

synthesize
report_results
write_netlist $build_dir/synth.v

# REPORTS
report_results > $build_dir/reports/synth_results.rpt
report_cell_usage -flat > $build_dir/reports/synth_cells.rpt
report_checks -path_count 20 > $build_dir/reports/synth_paths.rpt

# Cells by threshold flavour, from the cell report
array set flavour_count {L 0 R 0 SL 0}
set cells [open $build_dir/reports/synth_cells.rpt]
foreach line [split [read $cells] \n] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)\s*$} $line -> count vt]} {
    incr flavour_count($vt) $count
  }
}
close $cells
set total [expr {$flavour_count(L) + $flavour_count(R) + $flavour_count(SL)}]
set report [open $build_dir/reports/synth_vt.rpt w]
foreach vt $vt_flavours {
  puts $report [format "%-4s %7d cells %5.1f%%" $vt $flavour_count($vt) [expr {100.0 * $flavour_count($vt) / $total}]]
}
close $report
