# LOW-POWER PART (RELEASE 3.0)
# Release 1.3's function at release 1.0's period, on release 1.0's outline and pins, built afresh
# for power. Only the settings that differ from flow/settings.tcl and flow/settings_back.tcl stand
# here (doc/spec.rst, Release 3.0).

# FLOORPLAN
# Release 1.0's die and core, fixed rather than sized from this netlist, and its pins copied from
# release 1.0's floorplan, so that the abstract stays the same file.
set fixed_die {269.568 133.92}
set pin_source_def build/bzura/1_floorplan.def

# TIMING REPAIR
# As release 2.0's: repair after the tree and at global route aims 15 ps past zero, and the ECO
# stage swaps thresholds alone on the extracted wires up to the same margin.
set setup_slack_margin 15                      ;# ps
set vt_swap_margin 15                          ;# ps

# CLOCK TREE
# Register gates drive their registers without a leaf buffer (measure C1, doc/spec.rst), each at the
# smallest size that keeps its slow-corner slew within the bound: about 40 ps at typical, against
# sign-off's 60 ps, where the RVT registers' clock power is still flat in slew. The sizes up to ICGx5
# have the clock input of ICGx2; the three larger ones, for the few gates with the widest registers,
# load the tree above with 5.75 fF.
set direct_register_gates 1
set register_gate_pattern ICGx2_*
set register_gate_sizes {ICGx2 ICGx3 ICGx4 ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set register_gate_slew 60                      ;# ps, slow corner

