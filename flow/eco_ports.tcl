# The 1.0 finish draws each port past its pad toward the bond pad, and the
# port nets have no wires. Left as they are, the detailed router wires all
# 38 of them to their pads across the pad ring (run r18: Metal5 spacing and
# cut faults on four of them and an M4.b space fault at a fifth). The port
# nets are made special while a session routes, which the routers leave
# alone, and ordinary again afterwards.
proc eco_ports_hold {block} {
  set held {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      $net setSpecial
      lappend held $net
    }
  }
  return $held
}

proc eco_ports_release {held} {
  foreach net $held {
    $net clearSpecial
  }
}
