source flow/settings.tcl

set_thread_count $threads
file mkdir $report_dir

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavours {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs {}
foreach macro $macro_masters {
  lappend macro_lefs $platform_dir/lef/$macro.lef
}

set lib_dir $platform_dir/lib/NLDM
array set corner_tag {slow SS fast FF}
define_corners slow fast
foreach corner {slow fast} {
  set tag $corner_tag($corner)
  foreach vt $vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # The SRAMs have a typical view only, so both corners read it and the SDC derates it
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Used by the floorplan, which starts from the netlist
proc read_physical_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Timed with the functional constraints and scan_en left free, so shift paths get hold repair
proc read_constraints {} {
  set ::flow_scan_free 1
  read_sdc $::func_sdc
  set_dont_use $::dont_use_cells
}

# PARASITICS
proc set_parasitic_model {} {
  source $::platform_dir/setRC.tcl
  # The platform gives the mesh layers no resistance, which stops the drop analysis. These are the
  # extraction rules' values, with M7's capacitance, since no signal uses M8 or M9.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
  # Clock wires stay on M5 to M7, far below the platform's 51 ohm/um average
  set_wire_rc -clock -layer M5
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
