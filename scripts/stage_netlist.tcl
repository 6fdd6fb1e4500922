# The netlist of a stage's database, for an activity run before routing: ODB in, NETLIST out
source flow/common.tcl
read_db $::env(ODB)
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![llength [get_lib_cells -quiet */$master]]} {
    dict set physical_cells $master 1
  }
}
write_verilog -remove_cells [dict keys $physical_cells] $::env(NETLIST)
