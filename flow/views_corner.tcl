source flow/settings.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/eco"}]
set view_dir $build_dir/views
file mkdir $view_dir
set_thread_count $threads

# LIBRARIES
# One corner a session. With both loaded, the fast model takes the slow clock-to-output.
set corner $::env(CORNER)
set tag [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
# The parasitics come before the constraints, which pick their reference register from the timing
# of the moment. Read the other way round, the choice was made on wires without resistance.
read_db $eco_dir/7_eco.odb
read_spef $eco_dir/eco_$corner.spef
set ::clock_tree_built 1
