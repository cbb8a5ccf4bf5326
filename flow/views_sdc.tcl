source flow/views.tcl

set mode $::env(MODE)

# the corners at which every mode is signed off
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $database
foreach corner {slow fast} {
  read_spef -corner $corner $views_dir/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
