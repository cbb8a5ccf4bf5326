# The 1.0 finish draws each port past its pad toward the bond pad. Left in
# place, those pins are targets for the detailed router, which then wires
# the port nets to their pads across the pad ring (run r18: Metal5 spacing
# and cut faults on spi_cs_n, test_mode and two lane inputs, and an M4.b
# space fault beside them). The pins leave the session while it routes and
# come back with the same shapes.
proc eco_ports_lift {block} {
  set saved {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      set boxes [lmap box [$pin getBoxes] {
        list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }]
      lappend saved [list $bterm [$pin getPlacementStatus] $boxes]
      odb::dbBPin_destroy $pin
    }
  }
  return $saved
}

proc eco_ports_restore {saved} {
  foreach entry $saved {
    lassign $entry bterm status boxes
    set pin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $pin {*}$box
    }
    $pin setPlacementStatus $status
  }
}
