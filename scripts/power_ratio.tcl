# Typical corner, as in sign-off
if {![info exists ::env(CORNER)]} {
  set ::env(CORNER) TT
}
source scripts/read_layout.tcl
package require json

set scope [expr {[info exists ::env(SCOPE)] ? $::env(SCOPE) : "bzura_activity/bench/dut"}]
set activity_dir [expr {[info exists ::env(ACTIVITY_DIR)] ? $::env(ACTIVITY_DIR) : "$build_dir/activity"}]
set limits {empty 0.15 onejet 0.40}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# STANDARD-CELL POWER OF EACH RUN
# SRAMs and pads left out
proc cell_power {name} {
  global scope activity_dir
  set file $activity_dir/$name.saif
  if {![file isfile $file]} {
    error "no activity file $file"
  }
  read_saif -scope $scope $file

  report_activity_annotation > $activity_dir/${name}_annotation.rpt
  set annotation [read_text $activity_dir/${name}_annotation.rpt]
  set annotated 0
  set unannotated 0
  foreach line [split $annotation \n] {
    if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
      if {$source eq "unannotated"} {
        incr unannotated $count
      } else {
        incr annotated $count
      }
    }
  }
  if {$annotated + $unannotated == 0} {
    error "no activity annotation report for $name"
  }
  set share [expr {double($annotated) / ($annotated + $unannotated)}]
  if {$share < 0.95} {
    error [format "%s annotates only %.1f%% of the pins" $file [expr {100 * $share}]]
  }

  report_power -format json > $activity_dir/${name}_power.json
  set groups [json::json2dict [read_text $activity_dir/${name}_power.json]]
  set total [dict get $groups Total total]
  set macros [dict get $groups Macro total]
  set pads [dict get $groups Pad total]
  set cells [expr {1000.0 * ($total - $macros - $pads)}]
  puts [format "%-9s standard cells %.3f mW (macros %.3f mW), activity on %.1f%% of pins" \
    $name $cells [expr {1000.0 * $macros}] [expr {100 * $share}]]
  return $cells
}

set full [cell_power workload]
if {$full <= 0} {
  error "workload power is not positive"
}
set status 0
foreach {name limit} $limits {
  set ratio [expr {[cell_power $name] / $full}]
  if {$ratio > $limit} {
    puts [format "FAIL %s over full load %.1f%%, limit %.0f%%" $name [expr {100 * $ratio}] [expr {100 * $limit}]]
    set status 1
  } else {
    puts [format "PASS %s over full load %.1f%%, limit %.0f%%" $name [expr {100 * $ratio}] [expr {100 * $limit}]]
  }
}
exit $status
