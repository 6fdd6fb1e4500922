# CORE PERIOD
# Releases 1.0 to 1.3 run the core clock at 693 ps. The fast grade (release 2.0) gives its period
# once, as FAST_PERIOD_PS in the Makefile; its flow stages and its sign-off configuration pass it on
# in BZURA_CORE_PERIOD_PS. The crossings below are bounded by the same period.
if {[info exists ::env(BZURA_CORE_PERIOD_PS)]} {
  set core_period $::env(BZURA_CORE_PERIOD_PS)
} else {
  set core_period 693
}

# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry twice the usual derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# MODE
# Shift mode: every scan flop loads its scan input and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# SCAN PORTS
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]
# Chain 15 runs on ring_clk, or the chains in ::scan_ring_chains (release 4.0)
if {![info exists ::scan_ring_chains]} {
  set ::scan_ring_chains {15}
}
set core_scan_inputs {scan_en}
set core_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain in $::scan_ring_chains} {
    lappend ring_scan_inputs scan_in[$chain]
    lappend ring_scan_outputs scan_out[$chain]
  } else {
    lappend core_scan_inputs scan_in[$chain]
    lappend core_scan_outputs scan_out[$chain]
  }
}
set_input_delay {*}$core_clock -max 4500 [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max 4500 [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max 4500 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max 4500 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]

# STREAM AND RING PORTS
# Idle during shift; they keep their functional budgets so that no endpoint goes unconstrained
set core_inputs [get_ports {rst_n in_valid in_data[*]}]
set core_outputs [get_ports {out_valid out_data[*]}]
set_input_delay {*}$core_clock -max 280 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 350 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# CLOCK CROSSINGS
# Core to ring: the configuration path's reset, answered back, and the read pointer (Gray), into
# two-flop synchronizers.
# The bound of one core period keeps the bits of a Gray pointer within one code of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: the ring reset's hold level and the write pointer (Gray) into two-flop synchronizers, and
# the FIFO entries, which are read only once the synchronized pointer shows them written. Bounded as above.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation exists from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Likewise from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
