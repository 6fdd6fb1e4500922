if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) TT
}
source scripts/read_layout.tcl

set run $::env(RUN)
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : "$build_dir/activity"}]
set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "bzura_activity/bench/dut"}]
if {![file isfile $activity_dir/$run.saif]} {
  error "no activity file $activity_dir/$run.saif"
}
read_saif -scope $scope $activity_dir/$run.saif

# GROUPS
# Clock buffers count as behind a gate when a clock gate drives them through other buffers
proc behind_gate {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set groups [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|TAPCELL)} $master]} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  if {[string match ICGx8DC* $master]} {
    set group "unit and wide port gates"
  } elseif {[string match ICGx5* $master]} {
    set group "SRAM gates"
  } elseif {[string match ICG* $master]} {
    set group "register and port gates"
  } elseif {[regexp {^(SDF|DFF)} $master]} {
    set group "flops"
  } elseif {[regexp {^(clkbuf|clk_|clknet)} [$inst getName]]} {
    set group [expr {[behind_gate $inst] ? "clock buffers behind gates" : "clock buffers of the root tree"}]
  } else {
    set group "logic and data buffers"
  }
  dict lappend groups $group $cell
}

# REPORT
# report_power lists each instance with its internal, switching, leakage and total power
set out [open $activity_dir/${run}_groups.rpt w]
set total 0.0
dict for {group cells} $groups {
  set file $activity_dir/${run}_group.tmp
  report_power -instances $cells -digits 9 > $file
  set sum 0.0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*[0-9.eE+-]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+([0-9.eE+-]+)\s+\S} $line -> power]} {
      set sum [expr {$sum + $power}]
    }
  }
  close $channel
  file delete $file
  set total [expr {$total + $sum}]
  puts $out [format "%-34s %6d cells %8.3f mW" $group [llength $cells] [expr {1000 * $sum}]]
}
puts $out [format "%-34s %6s       %8.3f mW" "standard cells" "" [expr {1000 * $total}]]
close $out
set channel [open $activity_dir/${run}_groups.rpt]
puts [read $channel]
close $channel
