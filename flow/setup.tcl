source flow/settings.tcl

set_thread_count $threads
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty $lib
}
