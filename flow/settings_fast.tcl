# FAST GRADE (RELEASE 2.0)
# Release 1.3's function at the period that the Makefile gives once (FAST_PERIOD_PS), on release
# 1.0's outline and pins. Only the settings that differ from flow/settings.tcl and
# flow/settings_back.tcl stand here (doc/spec.rst, Release 2.0).

# FLOORPLAN
# Release 1.0's die and core, fixed rather than sized from this netlist, and its pins copied from
# release 1.0's floorplan, so that the abstract stays the same file.
set fixed_die {269.568 133.92}
set pin_source_def build/bzura/1_floorplan.def

# TIMING REPAIR
# Repair after the tree and at global route aims 15 ps past zero, and the ECO stage then swaps
# thresholds alone, on the extracted wires, up to the same margin (the plan's measure P2). Swaps keep
# each cell's footprint, so the routed utilization stays within 62 +/- 1% on the fixed die. Swaps
# after the tree and at global route gained nothing once routed, and at 30 ps they left -7.5 ps.
set setup_slack_margin 15                      ;# ps
set vt_swap_margin 15                          ;# ps
