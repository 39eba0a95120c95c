source [file join [file dirname [info script]] load.tcl]

file mkdir $top_dir/abstract
write_abstract_lef -bloat_occupied_layers $top_dir/abstract/ifec_top.lef
