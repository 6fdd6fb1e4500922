source flow/settings.tcl
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "$build_dir/eco"}]
set view_dir $build_dir/views
file mkdir $view_dir

read_db $eco_dir/7_eco.odb
write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
