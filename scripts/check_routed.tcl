source flow/common.tcl
source flow/settings_back.tcl

proc input_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file isfile $path]} {
    puts "MISS: $::design_name:flow:inputs no file $path ($variable)"
    puts "check_routed: FAIL, inputs missing"
    exit 1
  }
  return $path
}

set def_file [input_file DEF $build_dir/eco/eco.def]
set spef_files [dict create \
  slow [input_file SPEF_SLOW $build_dir/eco/eco_slow.spef] \
  fast [input_file SPEF_FAST $build_dir/eco/eco_fast.spef]]
set drc_reports [dict create \
  route [input_file ROUTE_DRC $report_dir/route_drc.rpt] \
  eco [input_file ECO_DRC $build_dir/eco/eco_drc.rpt]]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
set example_count 10                           ;# names printed for one item

# PENDING LIST
# Rows are KEY REASON. Only keys of the form NAME:flow:ITEM belong to this check.
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set key [lindex [split $line] 0]
    set fields [split $key :]
    if {[llength $fields] == 3 && [lindex $fields 1] eq "flow" && [string match [lindex $fields 0] $design_name]} {
      dict set pending $key [string trim [string range $line [string length $key] end]]
    }
  }
  close $handle
}
set pending_used {}

# RESULTS
set misses 0
set known 0

proc pending_reason {item} {
  dict for {key reason} $::pending {
    if {[string match $key $::design_name:flow:$item]} {
      dict set ::pending_used $key 1
      return $reason
    }
  }
  return ""
}

proc fail {item text} {
  set reason [pending_reason $item]
  if {$reason ne ""} {
    puts "KNOWN: $::design_name:flow:$item $text (pending: $reason)"
    incr ::known
  } else {
    puts "MISS: $::design_name:flow:$item $text"
    incr ::misses
  }
}

proc pass {item text} {
  puts "ok: $item $text"
}

# Up to example_count names, then a count of the rest
proc fail_each {item names text} {
  foreach name [lrange $names 0 [expr {$::example_count - 1}]] {
    fail $item "$text: $name"
  }
  set rest [expr {[llength $names] - $::example_count}]
  if {$rest > 0} {
    fail $item "$text: $rest more"
  }
}

proc check_done {} {
  dict for {key reason} $::pending {
    if {![dict exists $::pending_used $key]} {
      puts "MISS: $key is pending but nothing fails under it, so the row must go"
      incr ::misses
    }
  }
  if {$::misses} {
    puts "check_routed: FAIL, $::misses misses, $::known known"
    exit 1
  }
  puts "check_routed: PASS, $::known known"
  exit 0
}

# A check that cannot run is a miss, which the pending list does not cover.
proc guarded {item body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "MISS: $::design_name:flow:$item could not be checked: [lindex [split $message \n] 0]"
    incr ::misses
  }
}

# LAYOUT
read_physical_libraries
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# MACROS
guarded macro {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macro in the layout"
  }
  set bad {}
  foreach inst $macros {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set box [$inst getBBox]
    if {$status ni {PLACED FIRM LOCKED}} {
      lappend bad "$name is $status"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend bad "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend bad [format "%s at (%.3f %.3f) (%.3f %.3f) leaves the core" $name \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
      set second [$other getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend bad "[[lindex $macros $i] getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $bad]} {
    fail_each macro $bad "illegal macro"
  } else {
    pass macro "[llength $macros] macros placed in the core, R0 or MY, apart"
  }
}

# SUPPLIES
# Fillers and taps included
guarded supply {
  set supply_net {POWER VDD GROUND VSS}
  set open {}
  set pin_count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {![dict exists $supply_net $type]} continue
      incr pin_count
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne [dict get $supply_net $type] || [$net getSigType] ne $type} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {!$pin_count} {
    error "no supply pin in the layout"
  }
  if {[llength $open]} {
    fail_each supply $open "[llength $open] supply pins off VDD and VSS"
  } else {
    pass supply "$pin_count supply pins on VDD and VSS"
  }
}

# ROUTING
# Signal nets of two or more pins
guarded unrouted {
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  if {!$routed} {
    error "no routed signal net"
  }
  if {[llength $unrouted]} {
    fail_each unrouted $unrouted "[llength $unrouted] signal nets without wires"
  } else {
    pass unrouted "$routed signal nets routed, none without wires"
  }
}

# ROUTER DRC
# The router writes an empty report when no marker is left
dict for {stage report} $drc_reports {
  guarded drc_$stage {
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set markers {}
    foreach line $lines {
      if {[regexp {^violation type: (.+)$} $line -> type]} {
        lappend markers $type
      } elseif {[regexp {^\s+(srcs|bbox)\y} $line] || [string trim $line] eq ""} {
        continue
      } else {
        error "unread line in $report: $line"
      }
    }
    if {[llength $markers]} {
      set counts {}
      foreach type $markers {
        dict incr counts $type
      }
      fail drc_$stage "[llength $markers] router DRC markers in $report ([join [lmap {type count} $counts {string cat $count " " $type}] {, }])"
    } else {
      pass drc_$stage "no router DRC marker in $report"
    }
  }
}

# CONSTRAINTS
# Hold scan_en at 0 in the functional mode, because only the shift constraints give it a delay
# and each SE pin would otherwise be an unconstrained endpoint. A warning while reading is a
# line that matched nothing.
set ::clock_tree_built 1
set ::flow_scan_free 0
guarded sdc {
  tee -quiet -variable sdc_messages [list read_sdc $func_sdc]
  set unmatched [lsearch -all -inline -regexp [split $sdc_messages \n] {(?i)warning|error}]
  if {[llength $unmatched]} {
    fail_each sdc $unmatched "constraint matched nothing"
  } else {
    pass sdc "$func_sdc read without a warning"
  }
}
set_propagated_clock [all_clocks]

# PARASITICS
# A name that the extraction spells otherwise than the layout leaves its net without parasitics
dict for {corner spef} $spef_files {
  guarded parasitics_$corner {
    tee -quiet -variable spef_messages [list read_spef -corner $corner $spef]
    set unread [lsearch -all -inline -regexp [split $spef_messages \n] {(?i)warning|error}]
    if {[llength $unread]} {
      fail_each parasitics_$corner $unread "[llength $unread] lines of $spef not annotated"
    } else {
      pass parasitics_$corner "$spef annotated"
    }
  }
}

# UNCONSTRAINED ENDPOINTS
guarded unconstrained {
  tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
  set endpoints {}
  set count 0
  foreach line [split $setup_messages \n] {
    if {[regexp {unconstrained endpoints?} $line]} {
      regexp {(\d+)} $line -> count
    } elseif {[string trim $line] ne ""} {
      lappend endpoints [string trim $line]
    }
  }
  if {$count != [llength $endpoints]} {
    error "check_setup gave $count endpoints and listed [llength $endpoints]"
  }
  if {$count} {
    fail_each unconstrained $endpoints "$count unconstrained endpoints"
  } else {
    pass unconstrained "every endpoint constrained"
  }
}

# SLACK
# Worst path of each group, in ps
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    guarded ${side}_$corner {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]
      if {![llength $paths]} {
        error "no $side path at $corner"
      }
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      set endpoint [get_full_name [get_property [lindex $paths [lsearch -real [lmap path $paths {get_property $path slack}] $worst]] endpoint]]
      if {$worst < 0} {
        fail ${side}_$corner [format "worst %s slack %.2f ps at %s, to %s" $side $worst $corner $endpoint]
      } else {
        pass ${side}_$corner [format "worst %s slack %.2f ps at %s" $side $worst $corner]
      }
    }
  }
}

check_done
