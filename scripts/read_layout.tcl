source flow/settings.tcl

proc required_file {variable} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    error "no file in $variable"
  }
  return $::env($variable)
}

# LIBRARIES
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt $vt_flavours {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] kind date
    read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# LAYOUT
read_def [required_file DEF]
if {[info exists release_tied_gates] && $release_tied_gates} {
  # Disconnect the enables tied high for a clock check, because OpenSTA passes no clock edge
  # through such a gate and the port registers behind it would not be timed.
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable [$inst findITerm ENA]
    set net [$enable getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIEHI* [[[$iterm getInst] getMaster] getName]]} {
        $enable disconnect
        break
      }
    }
  }
}
set ::flow_scan_free 0
# A placed layout without its tree is timed with ideal clocks (IDEAL_CLOCKS=1)
set ::clock_tree_built [expr {!([info exists ::env(IDEAL_CLOCKS)] && $::env(IDEAL_CLOCKS))}]
read_sdc $func_sdc

# PARASITICS
# Without the extracted file the wires are estimated from the placement, which suits a first look only.
if {[info exists ::env(SPEF)]} {
  read_spef [required_file SPEF]
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}
