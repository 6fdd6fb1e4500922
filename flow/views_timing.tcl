source flow/views_corner.tcl
read_sdc constraints/bzura_views.sdc

# MODEL
set name bzura_[string tolower $tag]
write_timing_model -library_name $name -cell_name $design_name $view_dir/$name.lib
