# slow and fast corners
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $kit_lib/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib
