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

# supply pad straps
# pdngen joins the ring to the pad ring's buses only at pads in line with
# its own straps, which left out every core supply pad, so each supply pad
# gets a strap of its own from its rail's ring to its bus. The VDD ring is
# the outer one: a VDD strap runs on TopMetal2 to the pad's vdd shape on that
# layer, and a VSS strap crosses the VDD ring on the layer that ring segment
# does not use and lands on the pad's vss bus on TopMetal1, which is the bus
# nearest the core.
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set strap_via [$tech findVia TopVia2EWNS]
set via_pitch [expr {round(1.96 * $dbu)}]
set via_inset [expr {round(1.0 * $dbu)}]
set strap_width [expr {round($ring_width * $dbu)}]
# TopMetal2 spacing grows to 5 um beside a wide shape over 50 um of run
set clearance [expr {round(2.0 * $dbu)}]
set wide_clearance [expr {round(5.0 * $dbu)}]
set wide_run [expr {round(50.0 * $dbu)}]
set core [$block getCoreArea]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc via_array {swire via box inset pitch} {
  lassign $box x0 y0 x1 y1
  set vias 0
  for {set y [expr {$y0 + $inset}]} {$y <= $y1 - $inset} {incr y $pitch} {
    for {set x [expr {$x0 + $inset}]} {$x <= $x1 - $inset} {incr x $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
      incr vias
    }
  }
  return $vias
}

# other nets' supply shapes, which a strap must keep clear of
proc supply_shapes {block net layer} {
  set shapes {}
  foreach other [$block getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] eq $layer} {
          lappend shapes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  return $shapes
}

set supply_pads 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set rail VDD
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set rail VSS
  } else {
    continue
  }
  set net [$block findNet $rail]
  set box [$inst getBBox]

  # A pad that one of pdngen's straps already reaches keeps that strap: a
  # second one beside it put TopVia2 cuts over pdngen's and broke TV2.a and
  # TV2.b at three VSS pads (run r13).
  set strapped 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getWireShapeType] ne "RING"
          && [$wire xMin] < [$box xMax] && [$wire xMax] > [$box xMin]
          && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
        set strapped 1
      }
    }
  }
  if {$strapped} {
    puts "supply strap at [$inst getName]: reached by the grid already"
    incr supply_pads
    continue
  }
  set vertical [expr {[$box yMin] >= [$core yMax] || [$box yMax] <= [$core yMin]}]
  set ring_layer [expr {$vertical ? $top2 : $top1}]
  if {$rail eq "VDD"} {
    set layer $top2
    set bus_layer $top2
  } else {
    set layer [expr {$vertical ? $top1 : $top2}]
    set bus_layer $top1
  }

  # the rail's pad shape nearest the core on the bus layer
  set core_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set core_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set bus {}
  foreach shape [[$inst findITerm [string tolower $rail]] getGeometries] {
    lassign $shape shape_layer rect
    if {[$shape_layer getName] ne [$bus_layer getName]} {
      continue
    }
    set distance [expr {$vertical ? abs([$rect yCenter] - $core_y) : abs([$rect xCenter] - $core_x)}]
    if {$bus eq {} || $distance < [lindex $bus 0]} {
      set bus [list $distance [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
    }
  }
  if {$bus eq {}} {
    error "[$inst getName]: no [$bus_layer getName] shape on its [string tolower $rail] pin"
  }
  set bus [lindex $bus 1]
  lassign $bus bus_x0 bus_y0 bus_x1 bus_y1

  # the rail's ring segment on this side
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $ring_layer || [$wire getWireShapeType] ne "RING"} {
        continue
      }
      if {$vertical} {
        set distance [expr {abs(([$wire yMin] + [$wire yMax] - $bus_y0 - $bus_y1) / 2)}]
      } else {
        set distance [expr {abs(([$wire xMin] + [$wire xMax] - $bus_x0 - $bus_x1) / 2)}]
      }
      if {$ring eq {} || $distance < [lindex $ring 0]} {
        set ring [list $distance [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]
      }
    }
  }
  if {$ring eq {}} {
    error "[$inst getName]: no $rail ring segment on [$ring_layer getName]"
  }
  set ring [lindex $ring 1]
  lassign $ring ring_x0 ring_y0 ring_x1 ring_y1

  # the strap from the ring's core edge to the middle of the bus, moved
  # along the bus until it is clear of other supply shapes
  set blocked [supply_shapes $block $net $layer]
  set span [expr {$vertical ? $bus_x1 - $bus_x0 : $bus_y1 - $bus_y0}]
  set strap {}
  for {set step 0} {$step < 60 && $strap eq {}} {incr step} {
    set start [expr {($span - $strap_width) / 2 + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $dbu}]
    if {$start < 0 || $start + $strap_width > $span} {
      continue
    }
    if {$vertical} {
      set x0 [expr {$bus_x0 + $start}]
      set x1 [expr {$x0 + $strap_width}]
      set y0 [expr {$ring_y0 < $bus_y0 ? $ring_y0 : ($bus_y0 + $bus_y1) / 2}]
      set y1 [expr {$ring_y0 < $bus_y0 ? ($bus_y0 + $bus_y1) / 2 : $ring_y1}]
    } else {
      set y0 [expr {$bus_y0 + $start}]
      set y1 [expr {$y0 + $strap_width}]
      set x0 [expr {$ring_x0 < $bus_x0 ? $ring_x0 : ($bus_x0 + $bus_x1) / 2}]
      set x1 [expr {$ring_x0 < $bus_x0 ? ($bus_x0 + $bus_x1) / 2 : $ring_x1}]
    }
    set candidate [list $x0 $y0 $x1 $y1]
    set clear 1
    foreach shape $blocked {
      lassign $shape sx0 sy0 sx1 sy1
      set run [expr {$vertical ? min($y1, $sy1) - max($y0, $sy0) : min($x1, $sx1) - max($x0, $sx0)}]
      set space [expr {$run >= $wide_run ? $wide_clearance : $clearance}]
      lassign [overlap [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]] $shape] ox0 oy0 ox1 oy1
      if {$ox0 < $ox1 && $oy0 < $oy1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set strap $candidate
    }
  }
  if {$strap eq {}} {
    error "[$inst getName]: no room for a strap clear of other supply shapes"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  set vias 0
  if {$layer ne $ring_layer} {
    incr vias [via_array $swire $strap_via [overlap $strap $ring] $via_inset $via_pitch]
  }
  if {$layer ne $bus_layer} {
    incr vias [via_array $swire $strap_via [overlap $strap $bus] $via_inset $via_pitch]
  }
  puts [format "supply strap at %s: %s from %.2f %.2f to %.2f %.2f, %d vias" [$inst getName] [$layer getName] \
    {*}[lmap value $strap {expr {$value / double($dbu)}}] $vias]
  if {($layer ne $ring_layer || $layer ne $bus_layer) && $vias == 0} {
    error "[$inst getName]: its strap has no via"
  }
  incr supply_pads
}
puts "supply pad straps: $supply_pads"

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
