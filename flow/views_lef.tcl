source flow/views.tcl

read_db $database
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
