source flow/settings.tcl

set view_dir [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$build_dir/views"}]
set readback_dir [expr {[info exists ::env(READBACK)] ? $::env(READBACK) : "$build_dir/readback"}]
file mkdir $readback_dir
set step $::env(STEP)
set margin 10.0                                 ;# ps, model against netlist at every port
set compare [expr {[info exists ::env(COMPARE)] ? $::env(COMPARE) : "within"}]
set failures 0

proc result {passed text} {
  if {$passed} {
    puts "ok: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc finish {} {
  puts "read_views: $::step [expr {$::failures ? "FAIL, $::failures failed" : "PASS"}]"
  exit [expr {$::failures > 0}]
}

# A view that is missing or empty ends the session as failed
proc view_file {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {![file isfile $path] || [file size $path] == 0} {
    result 0 "no file $path ($variable)"
    finish
  }
  return $path
}

# Count the warnings and errors of a read, because each unmatched object prints one
proc counted {label script} {
  set ::read_failed 0
  with_output_to_variable text {set ::read_failed [catch {uplevel 1 $script} ::read_message]}
  set failed $::read_failed
  if {$failed} {
    append text "Error: $::read_message"
  }
  set messages [regexp -all -line {^\[(WARNING|ERROR)|^Error} $text]
  if {$messages} {
    puts [string trimright $text]
  }
  result [expr {!$failed && !$messages}] "$label, $messages warnings and errors"
  if {$failed} {
    finish
  }
}

# LIBRARIES
proc read_kit_lefs {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::vt_flavours {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

proc read_kit_liberty {tag} {
  set lib_dir $::platform_dir/lib/NLDM
  foreach vt $::vt_flavours {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] kind date
      read_liberty $lib_dir/asap7sc7p5t_${kind}_${vt}VT_${tag}_nldm_${date}.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

# PORT TIMING
# Worst setup and hold slack at each data port, in ps, or a dash where no path is constrained
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set values {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      lappend values [if {$slack eq "" || abs($slack) > 1e6} {string cat -} else {format %.3f $slack}]
    }
    dict set slacks $name [list [get_property $port direction] {*}$values]
  }
  return $slacks
}

proc write_table {slacks path} {
  set handle [open $path w]
  dict for {name values} $slacks {
    puts $handle [list $name {*}$values]
  }
  close $handle
  puts "read_views: [dict size $slacks] ports in $path"
}

# By default the two tables agree to the margin. With COMPARE=not_below this session may not show
# less slack than the reference, as where the reference is the more pessimistic of two constraint sets.
proc passes {difference} {
  if {$::compare eq "not_below"} {
    return [expr {$difference >= -0.01}]
  }
  expr {abs($difference) <= $::margin}
}

proc compare_table {slacks path label} {
  set handle [open $path]
  set reference {}
  foreach line [split [string trim [read $handle]] \n] {
    dict set reference [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  set ranges {}
  set shown 0
  foreach name [lsort -dictionary [dict keys $reference]] {
    if {![dict exists $slacks $name]} {
      result 0 "$name is in $path only"
      continue
    }
    lassign [dict get $reference $name] direction reference_max reference_min
    lassign [dict get $slacks $name] - max min
    foreach side {setup hold} here [list $max $min] there [list $reference_max $reference_min] {
      if {$here eq "-" || $there eq "-"} {
        if {$here ne $there} {
          result 0 "$name $side is constrained in one view only ($here, $there)"
        }
        continue
      }
      set difference [expr {$here - $there}]
      set key "$direction $side"
      if {![dict exists $ranges $key]} {
        dict set ranges $key [list 0 $difference $name $difference $name]
      }
      lassign [dict get $ranges $key] count low low_name high high_name
      if {$difference < $low} {
        lassign [list $difference $name] low low_name
      }
      if {$difference > $high} {
        lassign [list $difference $name] high high_name
      }
      dict set ranges $key [list [incr count] $low $low_name $high $high_name]
      if {![passes $difference] && [incr shown] <= 10} {
        puts [format "  %s %s: %s against %s ps" $name $side $here $there]
      }
    }
  }
  foreach key [lsort [dict keys $ranges]] {
    lassign [dict get $ranges $key] count low low_name high high_name
    result [expr {[passes $low] && [passes $high]}] [format "%s slack, %s, %d ports, difference %+.1f ps (%s) to %+.1f ps (%s)" \
      $key $label $count $low $low_name $high $high_name]
  }
}

# STEPS
switch $step {
  lef {
    # Abstract on the kit: size, pin sides, supply pins and blockages
    read_kit_lefs
    set lef [view_file LEF $view_dir/$design_name.lef]
    counted "[file tail $lef] on the kit's LEFs" {read_lef $lef}
    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
      result 0 "no macro $design_name in the abstract"
      finish
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    puts [format "read_views: %s is %.2f x %.2f um, class %s" $design_name $width $height [$master getType]]
    result [expr {abs($width / $height / $die_aspect - 1) <= 0.01}] \
      [format "outline %.3f wide over high, planned %.3f within 1%%" [expr {$width / $height}] $die_aspect]
    set sides {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set use [$mterm getSigType]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
      if {$use in {POWER GROUND}} {
        set want [dict get {VDD POWER VSS GROUND} $name]
        result [expr {$use eq $want && [dict exists $layers M8] && [dict exists $layers M9]}] \
          "supply pin $name, use $use, shapes $layers"
        continue
      }
      set box [$mterm getBBox]
      set side inside
      if {[$box yMax] >= [$master getHeight]} {
        set side north
      } elseif {[$box yMin] <= 0} {
        set side south
      } elseif {[$box xMin] <= 0} {
        set side west
      } elseif {[$box xMax] >= [$master getWidth]} {
        set side east
      }
      if {$outline eq "north_south"} {
        switch -glob $name {
          clk - rst_n { set want east }
          in_* { set want north }
          out_* { set want south }
          default { set want west }
        }
      } else {
        switch -glob $name {
          clk - rst_n { set want north }
          in_* { set want west }
          out_* { set want east }
          default { set want south }
        }
      }
      if {$side ne $want} {
        result 0 "pin $name on the $side side, planned $want"
      }
      dict lappend sides $side "$name [dict keys $layers]"
    }
    dict for {side pins} $sides {
      set layers [lsort -unique [lmap pin $pins {lindex $pin 1}]]
      puts "read_views: [llength $pins] signal pins on the $side side, on $layers"
    }
    set blocked {}
    foreach box [$master getObstructions] {
      dict set blocked [[$box getTechLayer] getName] 1
    }
    set metals [lmap layer [dict keys $blocked] {if {[string match M* $layer]} {set layer} else continue}]
    result [expr {[lsort $metals] eq {M1 M2 M3 M4 M5 M6 M7}}] "blockages on [lsort $metals]"
  }
  pg {
    # Supply pins of the netlist on the kit's LEFs
    read_kit_lefs
    read_kit_liberty SS
    set netlist [view_file NETLIST $view_dir/${design_name}_pg.v]
    counted "[file tail $netlist] linked on the kit" {
      read_verilog $netlist
      link_design $design_name
    }
    set open {}
    set count 0
    set supplies 0
    foreach inst [[ord::get_db_block] getInsts] {
      incr count
      foreach iterm [$inst getITerms] {
        set use [[$iterm getMTerm] getSigType]
        if {$use ni {POWER GROUND}} continue
        set net [$iterm getNet]
        incr supplies
        set want [dict get {POWER VDD GROUND VSS} $use]
        if {$net eq "NULL" || [$net getName] ne $want} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    result [expr {![llength $open]}] "$count instances with $supplies supply pins, [llength $open] of them not on VDD or VSS [lrange $open 0 4]"
  }
  netlist {
    # Netlist, parasitics and constraints of one corner
    set corner [string tolower $::env(CORNER)]
    set tag [string toupper $corner]
    set spef [view_file SPEF $view_dir/${design_name}_$corner.spef]
    set sdc [view_file SDC $view_dir/${design_name}_func_$corner.sdc]
    read_kit_liberty $tag
    if {[info exists ::env(DATABASE)]} {
      # Routed database in place of the netlist, to compare the views with their layout
      set database [view_file DATABASE ""]
      counted "[file tail $database] read" {read_db $database}
    } else {
      set netlist [view_file NETLIST $view_dir/$design_name.v]
      read_kit_lefs
      counted "[file tail $netlist] linked" {
        read_verilog $netlist
        link_design $design_name
      }
    }
    counted "[file tail $spef] on the design" {read_spef $spef}
    # The project's constraints count from the built tree only when this is set. The hand-off files ignore it.
    set ::clock_tree_built 1
    counted "[file tail $sdc] on the design" {read_sdc $sdc}
    set slacks [port_slacks]
    if {[info exists ::env(TABLE)]} {
      write_table $slacks $::env(TABLE)
    }
    if {[info exists ::env(REFERENCE)]} {
      compare_table $slacks [view_file REFERENCE ""] "[file tail $sdc] against [file tail $::env(REFERENCE)]"
    }
  }
  model {
    # Timing model on the kit, in a wrapper with the netlist's ports, against the netlist's table
    set corner [string tolower $::env(CORNER)]
    set tag [string toupper $corner]
    set library ${design_name}_$corner
    set reference [view_file REFERENCE ""]
    set lef [view_file LEF $view_dir/$design_name.lef]
    set liberty [view_file LIBERTY $view_dir/$library.lib]
    set sdc [view_file SDC $view_dir/${design_name}_func_$corner.sdc]
    read_kit_lefs
    read_lef $lef
    read_kit_liberty $tag
    counted "[file tail $liberty] on the kit's Liberty and the abstract" {read_liberty $liberty}

    set handle [open [view_file NETLIST $view_dir/$design_name.v]]
    set declarations {}
    set names {}
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s+(\[[^]]+\]\s+)?(\S+);} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
      } elseif {[llength $names]} {
        break
      }
    }
    close $handle
    set wrapper $readback_dir/${design_name}_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${design_name}_wrapper ([join $names {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design_name u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
    puts $handle "endmodule"
    close $handle
    counted "wrapper of [llength $declarations] port declarations linked on the model" {
      read_verilog $wrapper
      link_design ${design_name}_wrapper
    }
    counted "[file tail $sdc] on the wrapper" {read_sdc $sdc}
    set slacks [port_slacks]
    if {[info exists ::env(TABLE)]} {
      write_table $slacks $::env(TABLE)
    }
    compare_table $slacks $reference "$library.lib against [file tail $reference]"
  }
  default {
    result 0 "unknown step $step"
  }
}
finish
