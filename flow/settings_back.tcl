# CLOCK TREE
set trunk_buffer BUFx16f_ASAP7_75t_L           ;# die centre, drives the H-tree
set branch_buffer BUFx12f_ASAP7_75t_L          ;# quadrant taps of the H-tree
set sram_gate_cell ICGx5_ASAP7_75t_L           ;# gates of the SRAM clocks
set unit_gate_cell ICGx8DC_ASAP7_75t_L         ;# unit gates, each driving a buffered subtree
set clock_ndr_width *2
set clock_ndr_spacing *2
# The builder holds back about 50 ps of this for routing. At 30 ps it padded every branch toward the
# deepest unit subtree and the routed insertion delay reached 389 ps; at 60 ps it builds its natural
# tree (27 ps of skew) and the routed delay is 366 ps.
set clock_max_skew 60                          ;# ps
set clock_macro_clearance 3.0                  ;# um from a macro edge to a hand-placed buffer
set setup_slack_margin 0                       ;# ps
# Sign-off read hold up to 10 ps below the final stage's own figure on scan paths between registers
# of one lane that hang on two unit-gate copies, so the ECO stage repairs hold up to this margin. At
# 15 ps its buffers took the routed utilization to 63.1%.
set eco_hold_margin 5                          ;# ps

# GLOBAL ROUTE
# Lower layers carry the pin access and the SRAM channels, so they keep more in hand
set layer_adjustments {M2 0.5 M3 0.35 M4 0.3 M5 0.2 M6 0.15 M7 0.15}
set groute_iterations 100

# DETAILED ROUTE
set droute_end_iteration 64

# FINAL
# Decaps would put M1 shapes beside routed wires, so the rows get plain fillers. Every flavour is
# offered, since a filler takes the implant of its neighbours.
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $platform_dir/rcx_patterns.rules

# GRADE
# As at the end of flow/settings.tcl, for the settings of the later stages
if {[info exists ::env(BZURA_GRADE)] && $::env(BZURA_GRADE) eq "fast"} {
  source flow/settings_fast.tcl
}
if {[info exists ::env(BZURA_GRADE)] && $::env(BZURA_GRADE) in {lp ns}} {
  source flow/settings_lp.tcl
}
if {[info exists ::env(BZURA_GRADE)] && $::env(BZURA_GRADE) eq "ns"} {
  source flow/settings_ns.tcl
}
