# spare cells for metal-only changes
# A set of logic spares stands at every point of a square grid over the rows,
# clear of the srams and the monitor keep-out, its inputs on tie cells and
# dont_touch so that repair leaves it alone. Spare scan flops stand among the
# register file and the loops, on the clock of a free register of their
# unit, since a register without a clock fails the unclocked check. They
# carry no dont_touch, which stops the tree builder. Their data and enables
# are tied low and their reset high, and no chain takes them.

proc spare_tie {block master name} {
  set db [ord::get_db]
  lassign $master cell pin
  set tie [odb::dbInst_create $block [$db findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $pin] connect $net
  return [list $tie $net]
}

proc spare_place {insts x y} {
  foreach inst $insts {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# the mean position of the instances whose names start with a prefix
proc spare_centroid {block prefix} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend xs [[$inst getBBox] xMin]
      lappend ys [[$inst getBBox] yMin]
    }
  }
  if {$xs eq {}} {
    error "spare flops: no instance under $prefix"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# the clock net of a register of the unit whose clock comes straight from a
# group gate, not through an inserted gate
proc spare_clock {block prefix} {
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match *u_clock_reset.u_gate_* [$driver getName]]} {
      return $net
    }
  }
  error "spare flops: no free register under $prefix"
}

proc spare_cells {block report_file} {
  global spare_set spare_pitch spare_flop spare_flop_sites tie_low tie_high macro_halo row_height
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # free space: inside a row, and clear of every macro and its halo
  set rows {}
  foreach row [$block getRows] {
    lappend rows [$row getBBox]
  }
  set macros {}
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }

  set report [open $report_file w]
  puts $report "# spare cells, written by flow/spares.tcl at placement, at their points before legalization"
  puts $report [format "%-28s %-18s %10s %10s" instance cell x_um y_um]
  set count 0
  set area 0.0
  set pitch [expr {round($spare_pitch * $dbu)}]
  set point 0
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
      set in_row 0
      foreach box $rows {
        if {$x >= [$box xMin] && $x < [$box xMax] - 50 * $dbu && $y >= [$box yMin] && $y < [$box yMax]} {
          set in_row 1
          break
        }
      }
      foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 50 * $dbu && $x < $x1 && $y > $y0 - 20 * $dbu && $y < $y1} {
          set in_row 0
        }
      }
      if {!$in_row} {
        continue
      }
      lassign [spare_tie $block $tie_low spare_tie_${point}] tie net
      set cells [list $tie]
      foreach master $spare_set {
        set name spare_${point}_[string map {sg13g2_ {}} $master]
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        lappend cells $inst
      }
      spare_place $cells $x $y
      foreach inst $cells {
        $inst setDoNotTouch 1
        puts $report [format "%-28s %-18s %10.2f %10.2f" [$inst getName] [[$inst getMaster] getName] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
        incr count
      }
      $net setDoNotTouch 1
      incr point
    }
  }
  if {$point == 0} {
    error "no spare set fits the grid"
  }

  set flops 0
  foreach {prefix number} $spare_flop_sites {
    lassign [spare_centroid $block $prefix] x y
    set clock_net [spare_clock $block $prefix]
    for {set index 0} {$index < $number} {incr index} {
      set name spare_flop_$flops
      set inst [odb::dbInst_create $block [$db findMaster $spare_flop] $name]
      lassign [spare_tie $block $tie_low ${name}_tie_low] low_tie low_net
      lassign [spare_tie $block $tie_high ${name}_tie_high] high_tie high_net
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "RESET_B"} {
          $iterm connect $high_net
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low_net
        }
      }
      set y_step [expr {round(($index % 2) * 8 * $row_height * $dbu)}]
      set x_step [expr {($index / 2) * 20 * $dbu}]
      spare_place [list $inst $low_tie $high_tie] [expr {$x + $x_step}] [expr {$y + $y_step}]
      foreach cell [list $inst $low_tie $high_tie] {
        puts $report [format "%-28s %-18s %10.2f %10.2f" [$cell getName] [[$cell getMaster] getName] \
          [expr {double($x + $x_step) / $dbu}] [expr {double($y + $y_step) / $dbu}]]
        set area [expr {$area + [[$cell getMaster] getWidth] * [[$cell getMaster] getHeight] / double($dbu * $dbu)}]
        incr count
      }
      incr flops
    }
  }
  puts $report [format "spare sets %d, spare flops %d, cells %d, area %.1f um2" $point $flops $count $area]
  close $report
  puts [format "spare cells: %d sets, %d flops, %d cells, %.1f um2" $point $flops $count $area]
}
