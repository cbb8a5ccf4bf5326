source flow/views.tcl

# With several corners loaded, the model takes the slow corner's
# clock-to-output for every corner and hides hold misses at fast, so each
# corner gets a session of its own.
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $database
read_spef $views_dir/${design}_$corner.spef
report_parasitic_annotation

set ::clock_tree_built 1
read_sdc constraints/func.sdc

set name ${design}_[dict get $corner_names $corner]
write_timing_model -library_name $name -cell_name $design $views_dir/$name.lib
