source flow/settings.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/eco"}]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $eco_dir/7_eco.odb
set block [ord::get_db_block]

# NETLISTS
# Fillers and taps have no function and no timing view, so both netlists leave them out. The taps
# reach the rails by abutment only, which the layout and the abstract already hold.
set physical_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
    dict set physical_cells [$master getName] 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $view_dir/$design_name.v
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical_cells] $view_dir/${design_name}_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $view_dir/abstract.lef

# SUPPLY PINS
# The abstract gives each supply its M9 straps alone and blocks M8 and M9 whole. The chip joins its
# grid to the M8 and M9 straps, so both layers get the straps of the special nets as pins and no
# blockage. Signals stay on M1 to M7, which remain blocked.
set supply_layers {M8 M9}
set dbu [$block getDbUnitsPerMicron]
set supply_names {}
set supply_lines {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} continue
  set name [$net getName]
  lappend supply_names $name
  lappend supply_lines "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    set rects {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        lappend rects [format "        RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
          {expr {double($value) / $dbu}}]]
      }
    }
    if {![llength $rects]} {
      error "views: $name has no strap on $layer"
    }
    lappend supply_lines "      LAYER $layer ;" {*}$rects
  }
  lappend supply_lines "    END" "  END $name"
  puts "views: $name pin with [llength [$net getSWires]] special wires on $supply_layers"
}

set handle [open $view_dir/abstract.lef]
set abstract [split [read $handle] \n]
close $handle
set lines {}
set skip ""
set in_obstruction 0
set drop_layer 0
foreach line $abstract {
  set word [string trim $line]
  if {$skip ne ""} {
    if {$word eq $skip} {
      set skip ""
    }
    continue
  }
  if {[regexp {^PIN (\S+)$} $word -> pin] && $pin in $supply_names} {
    set skip "END $pin"
    continue
  }
  if {$word in [list OBS "END $design_name"] && [llength $supply_lines]} {
    lappend lines {*}$supply_lines
    set supply_lines {}
  }
  if {$word eq "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && $word eq "END"} {
    set in_obstruction 0
    set drop_layer 0
  } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $word -> layer]} {
    set drop_layer [expr {$layer in $supply_layers}]
  }
  if {$drop_layer} continue
  lappend lines $line
}
set handle [open $view_dir/$design_name.lef w]
puts -nonewline $handle [join $lines \n]
close $handle
file delete $view_dir/abstract.lef
