# prints the [power] sources of signoff/lanternfish.toml, one feed point for
# each supply pad. The core ring is strapped to the pad ring's buses, which
# run through every pad cell, and not always at a supply pad, so a core rail
# is fed on the strap nearest each of its supply pads, where the strap meets
# the pad ring; the short run of pad ring bus between the two is left out.
# The pad ring's own rails have no wire and are fed at the centre of the
# supply pad pin's TopMetal2 shape on the pad's outer edge, where the bond
# pad lands.
# usage: DB=build/lanternfish/final.odb openroad -no_init -exit scripts/power_sources.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pad ring cells
set ring {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [string match sg13g2_Filler* [$master getName]]} {
    lappend ring [$inst getBBox]
  }
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set pads {
  VDD {sg13g2_IOPadVdd vdd}
  VSS {sg13g2_IOPadVss vss}
  IOVDD {sg13g2_IOPadIOVdd iovdd}
  IOVSS {sg13g2_IOPadIOVss iovss}
}
dict for {rail entry} $pads {
  lassign $entry master pin
  set net [$block findNet $rail]

  # where each strap meets the pad ring
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      foreach cell $ring {
        set x0 [expr {max([$box xMin], [$cell xMin])}]
        set y0 [expr {max([$box yMin], [$cell yMin])}]
        set x1 [expr {min([$box xMax], [$cell xMax])}]
        set y1 [expr {min([$box yMax], [$cell yMax])}]
        if {$x0 < $x1 && $y0 < $y1} {
          lappend ends [list [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
      }
    }
  }

  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    lassign [centre [$inst getBBox]] pad_x pad_y
    if {$ends ne {}} {
      set best {}
      foreach end $ends {
        lassign $end layer x y
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $layer $x $y]
        }
      }
      lassign $best distance layer x y
    } else {
      # the pin shape nearest the die edge
      set best {}
      foreach shape [[$inst findITerm $pin] getGeometries] {
        lassign $shape shape_layer rect
        if {[$shape_layer getName] ne "TopMetal2"} {
          continue
        }
        lassign [centre $rect] x y
        set edge [tcl::mathfunc::min [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
          [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
        if {$best eq {} || $edge < [lindex $best 0]} {
          set best [list $edge TopMetal2 $x $y]
        }
      }
      if {$best eq {}} {
        error "pad [$inst getName] has no TopMetal2 shape on $pin"
      }
      lassign $best edge layer x y
    }
    lappend points [format {["%s", %.3f, %.3f]} $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {$points eq {}} {
    error "no $master pads"
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
