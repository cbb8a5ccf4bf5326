# prints the [power] sources of signoff/lanternfish.toml, one feed point for
# each supply pad. A core rail is fed where its strap from the core ring
# lands on the supply pad's bus, inside the pad cell. The pad ring's own rails
# have no wire and are fed at the centre of the supply pad pin's TopMetal2
# shape on the pad's outer edge, where the bond pad lands.
# usage: DB=build/lanternfish/final.odb openroad -no_init -exit scripts/power_sources.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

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

  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pad [$inst getBBox]
    if {$rail in {VDD VSS}} {
      # the strap's part inside the pad
      set best {}
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            continue
          }
          set x0 [expr {max([$box xMin], [$pad xMin])}]
          set y0 [expr {max([$box yMin], [$pad yMin])}]
          set x1 [expr {min([$box xMax], [$pad xMax])}]
          set y1 [expr {min([$box yMax], [$pad yMax])}]
          if {$x0 < $x1 && $y0 < $y1 && ($best eq {} || ($x1 - $x0) * ($y1 - $y0) > [lindex $best 0])} {
            set best [list [expr {($x1 - $x0) * ($y1 - $y0)}] [[$box getTechLayer] getName] \
              [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
          }
        }
      }
      if {$best eq {}} {
        error "supply pad [$inst getName] has no $rail strap from the core ring"
      }
      lassign $best area layer x y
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
