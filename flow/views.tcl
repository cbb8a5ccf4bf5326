source flow/settings.tcl

set_thread_count $threads
set database $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# liberty of each corner
# The kit characterizes the fast SRAM at -55 C only, so the fast view joins
# it to cells and pads at -40 C.
set corner_libs [dict create \
  slow [list $cell_lib_slow {*}$macro_libs_slow] \
  typ [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib] \
  fast [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]]
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
