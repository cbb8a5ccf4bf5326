# Counts the Via4 cuts that land on each Metal4 supply column of every sram.
# Returns one {instance pin columns columns_reached vias} entry per pin.
proc sram_supply_vias {block macro_master} {
  set vias {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "Metal4"} {
          lappend vias [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set result {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $macro_master} {
      continue
    }
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set height [$master getHeight]
    set mirrored [expr {[$inst getOrient] in {MX R180}}]
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    set width [$master getWidth]
    set local {}
    foreach via $vias {
      lassign $via net vx0 vy0 vx1 vy1
      if {$vx1 > $x0 && $vx0 < [$bbox xMax] && $vy1 > $y0 && $vy0 < [$bbox yMax]} {
        lappend local $via
      }
    }
    foreach mterm [$master getMTerms] {
      set pin [$mterm getName]
      if {$pin ni {VDD! VDDARRAY! VSS!}} {
        continue
      }
      set net [expr {$pin eq "VSS!" ? "VSS" : "VDD"}]
      set columns 0
      set reached 0
      set count 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] ne "Metal4"} {
            continue
          }
          set px0 [$shape xMin]
          set px1 [$shape xMax]
          set py0 [$shape yMin]
          set py1 [$shape yMax]
          if {$flipped} {
            lassign [list [expr {$width - $px1}] [expr {$width - $px0}]] px0 px1
          }
          if {$mirrored} {
            lassign [list [expr {$height - $py1}] [expr {$height - $py0}]] py0 py1
          }
          set px0 [expr {$px0 + $x0}]
          set px1 [expr {$px1 + $x0}]
          set py0 [expr {$py0 + $y0}]
          set py1 [expr {$py1 + $y0}]
          incr columns
          set hits 0
          foreach via $local {
            lassign $via via_net vx0 vy0 vx1 vy1
            if {$via_net eq $net && $vx0 >= $px0 && $vx1 <= $px1 && $vy0 >= $py0 && $vy1 <= $py1} {
              incr hits
            }
          }
          incr count $hits
          if {$hits > 0} {
            incr reached
          }
        }
      }
      lappend result [list [$inst getName] $pin $columns $reached $count]
    }
  }
  return $result
}
