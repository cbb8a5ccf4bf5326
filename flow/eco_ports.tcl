# The 1.0 finish draws each port past its pad toward the bond pad, and the
# port nets have no wires. A detailed route of the whole die then wires all
# 38 of them that still hold global routing guides to their pads across the
# pad ring (run r18: Metal5 spacing and cut faults on four of them and an
# M4.b space fault at a fifth). Held as special nets, they stop the router
# on those guides (DRT-0218), so their new wires are removed after each
# route instead.
proc eco_ports_hold {block} {
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getWire] eq "NULL"} {
      lappend held $net
    }
  }
  return $held
}

proc eco_ports_release {held} {
  set removed 0
  foreach net $held {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "eco: wires of $removed port nets removed"
}
