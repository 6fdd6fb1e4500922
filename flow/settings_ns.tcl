# NORTH-SOUTH OUTLINE (RELEASE 4.0)
# Release 3.0's part, with its power measures (flow/settings_lp.tcl, read first), implemented afresh in
# an outline long north to south (doc/spec.rst, Release 4.0). Only what differs from release 3.0 stands here.

# FLOORPLAN
# Release 4.0's die was sized from its netlist at 62%, as release 1.0's was, but shaped 1:2, and its
# macros and pins are placed by flow/floorplan_ns.tcl. Release 4.1 keeps that die and copies release
# 4.0's pins, so that its abstract has the same outline and pins.
set fixed_die {134.784 267.840}
set pin_source_def tests/cases/release40/pins.def
set outline north_south
set die_aspect 0.5                             ;# width over height
set stack_gap 2.16                             ;# two halos between macros of one column
# Shares of the west band beside the array: clk chains north and south of the ring pins
set band_scan_share 0.3

# PLACEMENT
# Fourteen chains on clk in stripes from north to south, two on ring_clk, every pin on the west edge
set scan_ring_chains {14 15}
set scan_pin_edge west

# CLOCK TREE
# The input port registers lie at the north edge, the far end of the die from the clock pin, and on
# run 42 arrived up to 38.9 ps after the clock's mean, over sign-off's port skew of 34.65 ps. The gates
# of most of them take their clock one buffer higher in the tree (flow/cts.tcl). The gate's quadrant
# copy stays, because lifted it read 63.7 ps of slew at typical (run 45).
set early_port_gates {u_input.u_port_data_gate.u_cell u_input.u_port_gate.u_cell}
# Any other port register later than the mean by more than this, a scan chain's end among them, takes
# its clock one buffer higher in its branch
set port_skew_aim 20                           ;# ps
# A clock gate's input stays within 70 ps at the slow corner, about 52 ps at typical, against the 60 ps
# that the clock pins are held to at typical. On run 46 six leaves feeding the largest gates read 66 to
# 82 ps.
set gate_clock_slew 70                         ;# ps, slow corner

# SPARE CELLS
set spare_grid {5 9}                           ;# columns, rows
