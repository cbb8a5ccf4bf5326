source flow/setup.tcl

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 4}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $stripe_width -pitch $stripe_pitch \
  -offset [expr {$stripe_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# sram straps
# The sram supply pins are vertical Metal4 columns, parallel to TopMetal1, so
# horizontal Metal5 straps cross every column and meet the TopMetal1 stripes.
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# vias on the sram supply pins
source flow/sram_vias.tcl
set report [open $build_dir/sram_vias.txt w]
puts $report [format "%-40s %-10s %8s %8s %6s" instance pin columns reached vias]
set bare {}
foreach entry [sram_supply_vias $block $macro_master] {
  lassign $entry inst pin columns reached vias
  puts $report [format "%-40s %-10s %8d %8d %6d" $inst $pin $columns $reached $vias]
  if {$reached < $columns} {
    lappend bare "$inst/$pin"
  }
}
close $report
if {$bare ne {}} {
  error "sram supply columns without a via: $bare"
}

write_db $build_dir/pdn.odb
