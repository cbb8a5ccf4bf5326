source flow/views.tcl

read_db $database

# fill, decap, pad fill and corner cells stay in the supply netlist only
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER PAD_SPACER}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_pg.v
