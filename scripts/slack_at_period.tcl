# Setup slack of a routed layout at the core period of BZURA_CORE_PERIOD_PS, at SS, on the given
# parasitics. Used to time the fast grade at release 1.3's period.
source scripts/read_layout.tcl

set period [get_property [get_clocks clk] period]
sta::find_timing 1
set worst [sta::worst_slack_cmd max]
if {$worst eq "" || ![string is double -strict $worst]} {
  puts "slack_at_period: FAIL no setup slack"
  exit 1
}
set worst_ps [sta::time_sta_ui $worst]
report_checks -path_delay max -group_path_count 1 -digits 1 -format end
puts [format "slack_at_period: setup %.1f ps at SS with clk at %.0f ps (%s)" $worst_ps $period [file tail $::env(SPEF)]]
if {$worst_ps < 0} {
  puts [format "slack_at_period: FAIL setup misses at %.0f ps" $period]
  exit 1
}
puts "slack_at_period: PASS"
