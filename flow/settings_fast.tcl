# FAST GRADE (RELEASE 2.0)
# Release 1.3's function at the period that the Makefile gives once (FAST_PERIOD_PS), on release
# 1.0's outline and pins. Only the settings that differ from flow/settings.tcl and
# flow/settings_back.tcl stand here (doc/spec.rst, Release 2.0).

# FLOORPLAN
# Release 1.0's die and core, fixed rather than sized from this netlist, and its pins copied from
# release 1.0's floorplan, so that the abstract stays the same file.
set fixed_die {269.568 133.92}
set pin_source_def build/bzura/1_floorplan.def

# CLOCK TREE
# A unit gate's copy in each quadrant takes the clock pins of whole modules, each in the quadrant that
# holds most of its pins, so that a MAC lane across the centre line hangs on one copy (the plan's
# measure P1: the worst paths of the first run at 656 ps ran between two copies).
set unit_gate_split module

# TIMING REPAIR
# Repair after the tree and at global route works to this setup margin rather than to zero, so that
# sizing and the threshold flavours (SLVT at most 32% of cells) buy the margin that extraction and
# sign-off take (the plan's measure P2: the first run ended at +4.0 ps at sign-off).
set setup_slack_margin 15                      ;# ps
