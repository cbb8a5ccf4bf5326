# prints the [power] sources of signoff/lanternfish.toml: one feed point on
# each supply pad, at the centre of its supply pin's TopMetal2 shape on the
# pad's outer edge, where the bond pad lands
# usage: DB=build/lanternfish/final.odb openroad -no_init -exit scripts/power_sources.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set pads {
  VDD {sg13g2_IOPadVdd vdd}
  VSS {sg13g2_IOPadVss vss}
  IOVDD {sg13g2_IOPadIOVdd iovdd}
  IOVSS {sg13g2_IOPadIOVss iovss}
}
dict for {rail entry} $pads {
  lassign $entry master pin
  set points {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    # the shape nearest the die edge
    set best {}
    foreach shape [[$inst findITerm $pin] getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] ne "TopMetal2"} {
        continue
      }
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
      set edge [tcl::mathfunc::min [expr {$x - [$die xMin]}] [expr {[$die xMax] - $x}] \
        [expr {$y - [$die yMin]}] [expr {[$die yMax] - $y}]]
      if {$best eq {} || $edge < [lindex $best 0]} {
        set best [list $edge $x $y]
      }
    }
    if {$best eq {}} {
      error "pad [$inst getName] has no TopMetal2 shape on $pin"
    }
    lassign $best edge x y
    lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {$points eq {}} {
    error "no $master pads"
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
