# NORTH-SOUTH OUTLINE (RELEASE 4.0)
# Release 3.0's part, with its power measures (flow/settings_lp.tcl, read first), implemented afresh in
# an outline long north to south (doc/spec.rst, Release 4.0). Only what differs from release 3.0 stands here.

# FLOORPLAN
# The die is sized from this netlist at 62%, as release 1.0's was, but shaped 1:2, and the macros and
# pins are placed by flow/floorplan_ns.tcl.
unset -nocomplain fixed_die pin_source_def
set outline north_south
set die_aspect 0.5                             ;# width over height
set stack_gap 2.16                             ;# two halos between macros of one column
# Shares of the west band beside the array: clk chains north and south of the ring pins
set band_scan_share 0.3

# PLACEMENT
# Fourteen chains on clk in stripes from north to south, two on ring_clk, every pin on the west edge
set scan_ring_chains {14 15}
set scan_pin_edge west

# SPARE CELLS
set spare_grid {5 9}                           ;# columns, rows
