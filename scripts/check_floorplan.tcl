# Run by openroad with DB set to an .odb, or to a .def that is read against
# the kit's LEF. CHECKS may name a subset of the check groups below.

set settings [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings.tcl"}]
source $settings
source flow/sram_vias.tcl
set database $::env(DB)
set all_checks {layers keepout pads towers vias chains}
set checks [expr {[info exists ::env(CHECKS)] ? [split $::env(CHECKS) ", "] : $all_checks}]
foreach check $checks {
  if {$check ni $all_checks} {
    error "unknown check $check"
  }
}
puts "checks: $checks"

set violations {}
proc violation {message} {
  global violations
  lappend violations $message
  puts "FAIL $message"
}

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc plain {name} {
  return [string map {\\ {}} $name]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set monitor [list [expr {$core_x1 - $monitor_side}] [expr {$core_y1 - $monitor_side}] $core_x1 $core_y1]
proc overlaps {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# routing layers
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
if {"layers" in $checks} {
  lassign $routing_layers bottom_layer top_layer
  if {$bottom_layer ni $signal_layers || $top_layer ni $signal_layers} {
    violation "signal routing layers $bottom_layer to $top_layer leave Metal1 to Metal5"
  }
  if {$top_layer ne "Metal5"} {
    violation "signal routing stops at $top_layer, below Metal5"
  }
}

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW - CORE_ANTENNACELL {
      set cell_area [expr {$cell_area + $area}]
    }
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
  }
}
set usable [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $monitor_side * $monitor_side}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $usable}]
puts [format "utilization %.1f%% (cells %.0f um2, srams %.0f um2, core less monitor %.0f um2, target 52%%)" \
  $utilization $cell_area $macro_area $usable]

# monitor keep-out
if {"keepout" in $checks} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] || ![$inst isPlaced]} {
      continue
    }
    if {[overlaps $monitor {*}[box_um [$inst getBBox]]]} {
      violation "[plain [$inst getName]] lies in the monitor keep-out"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps $monitor {*}[box_um [$row getBBox]]]} {
      violation "row [$row getName] enters the monitor keep-out"
    }
  }
  set hard_blockage 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $monitor 0] && $y0 <= [lindex $monitor 1] && $x1 >= [lindex $monitor 2] && $y1 >= [lindex $monitor 3]} {
      set hard_blockage 1
    }
  }
  if {!$hard_blockage} {
    violation "no hard placement blockage covers the monitor keep-out"
  }
  foreach layer $signal_layers {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      lassign [box_um $box] x0 y0 x1 y1
      if {[[$box getTechLayer] getName] eq $layer && $x0 <= [lindex $monitor 0] && $y0 <= [lindex $monitor 1] && $x1 >= [lindex $monitor 2] && $y1 >= [lindex $monitor 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      violation "no $layer routing blockage covers the monitor keep-out"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$layer in $signal_layers && [overlaps $monitor [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
          violation "[$net getName] has a $layer shape in the monitor keep-out"
          break
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        if {[[$shape getTechLayer] getName] in $signal_layers && [overlaps $monitor [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]} {
          violation "[plain [$net getName]] is routed through the monitor keep-out"
          break
        }
      }
    }
  }
}

# pad ring
if {"pads" in $checks} {
  set die [$block getDieArea]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set sides {west {} south {} east {} north {}}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} {
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set center_x [expr {($x0 + $x1) / 2}]
    set center_y [expr {($y0 + $y1) / 2}]
    if {$x1 <= $core_x0} {
      set side west
      set position [expr {-$center_y}]
    } elseif {$x0 >= $core_x1} {
      set side east
      set position [expr {-$center_y}]
    } elseif {$y1 <= $core_y0} {
      set side south
      set position $center_x
    } else {
      set side north
      set position $center_x
    }
    set label [string map {sg13g2_IOPad {}} [$master getName]]
    if {$label in {In Out16mA}} {
      set label {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
          foreach bterm [[$iterm getNet] getBTerms] {
            set label [$bterm getName]
          }
        }
      }
    }
    dict lappend sides $side [list $position $label [list $x0 $y0 $x1 $y1]]
  }
  # sides read from north to south on the west and east, west to east on the
  # north and south
  set expected_supplies {
    west  {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
    south {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
    east  {Vdd 2 Vss 2 IOVdd 1 IOVss 1}
    north {Vdd 1 Vss 1 IOVdd 1 IOVss 1}
  }
  set expected_signals {
    west  {lane0 lane1}
    south {lane2 lane3}
    east  {out}
    north {spi_sclk spi_cs_n spi_mosi spi_miso clk rst_n test_mode scan_en status_lock status_alert}
  }
  set order {}
  dict for {side pads} $sides {
    set pads [lsort -real -index 0 $pads]
    dict set order $side [lmap pad $pads {lindex $pad 1}]
    foreach {supply count} [dict get $expected_supplies $side] {
      set found [llength [lsearch -all -exact [dict get $order $side] $supply]]
      if {$found != $count} {
        violation "$side side has $found $supply pads, expected $count"
      }
    }
    set signals [lsearch -all -inline -not -regexp [dict get $order $side] {^(Vdd|Vss|IOVdd|IOVss)$}]
    puts "pads $side: [dict get $order $side]"

    # supply pads never abut
    for {set index 1} {$index < [llength $pads]} {incr index} {
      lassign [lindex $pads [expr {$index - 1}]] - previous_label previous_box
      lassign [lindex $pads $index] - label box
      set supplies {Vdd Vss IOVdd IOVss}
      set gap [expr {$side in {west east} ? max([lindex $box 1] - [lindex $previous_box 3], [lindex $previous_box 1] - [lindex $box 3]) : max([lindex $box 0] - [lindex $previous_box 2], [lindex $previous_box 0] - [lindex $box 2])}]
      if {$label in $supplies && $previous_label in $supplies && $gap < 1} {
        violation "supply pads $previous_label and $label abut on the $side side"
      }
    }

    switch $side {
      west - south {
        set lanes [dict get $expected_signals $side]
        set want {}
        foreach lane $lanes {
          lappend want {*}[lmap bit {0 1 2 3} {string cat $lane _data\[ $bit \]}] ${lane}_clk {*}[lmap bit {4 5 6 7} {string cat $lane _data\[ $bit \]}]
        }
      }
      east {
        set out_pads [lsearch -all -inline -glob $signals out_*]
        set middle [lsearch -exact $out_pads out_clk]
        if {[llength $out_pads] != 10 || $middle < 4 || $middle > 5} {
          violation "out_clk is not in the middle of the output pads: $out_pads"
        }
        set want $signals
        if {[lsort $signals] ne [lsort [list out_clk out_valid {*}[lmap bit {0 1 2 3 4 5 6 7} {string cat out_data\[ $bit \]}]]]} {
          violation "east side holds $signals, expected the output port"
        }
      }
      north {
        set want [dict get $expected_signals north]
      }
    }
    if {$signals ne $want} {
      violation "$side side reads $signals, expected $want"
    }
  }
}

# sram towers
if {"towers" in $checks} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set name [plain [$inst getName]]
    if {![regexp {u_deskew_?\[?(\d)\]?} $name -> lane]} {
      violation "sram $name belongs to no lane"
      continue
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      violation "sram $name is not fixed"
    }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      violation "sram $name leaves the core"
    }
    if {[overlaps $monitor $x0 $y0 $x1 $y1]} {
      violation "sram $name lies in the monitor keep-out"
    }
    # the pin edge is the one nearest to the A_CLK pin
    set clock_box [box_um [[$inst findITerm A_CLK] getBBox]]
    set pin_y [expr {([lindex $clock_box 1] + [lindex $clock_box 3]) / 2}]
    set pin_edge [expr {abs($pin_y - $y0) < abs($pin_y - $y1) ? "bottom" : "top"}]
    dict lappend macros $lane [list $name [$inst getOrient] $x0 $y0 $x1 $y1 $pin_edge]
  }
  set all_boxes {}
  dict for {lane pair} $macros {
    foreach macro $pair {
      lappend all_boxes $macro
    }
  }
  for {set i 0} {$i < [llength $all_boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $all_boxes]} {incr j} {
      lassign [lindex $all_boxes $i] name_a - ax0 ay0 ax1 ay1
      lassign [lindex $all_boxes $j] name_b - bx0 by0 bx1 by1
      if {[overlaps [list $ax0 $ay0 $ax1 $ay1] $bx0 $by0 $bx1 $by1]} {
        violation "srams $name_a and $name_b overlap"
      }
    }
  }
  set tower_bottom {}
  set tower_left {}
  foreach lane {0 1 2 3} {
    if {![dict exists $macros $lane] || [llength [dict get $macros $lane]] != 2} {
      violation "lane $lane does not own exactly two srams"
      continue
    }
    lassign [lsort -real -index 3 [dict get $macros $lane]] lower upper
    lassign $lower lower_name lower_orient lx0 ly0 lx1 ly1 lower_edge
    lassign $upper upper_name upper_orient ux0 uy0 ux1 uy1 upper_edge
    if {$upper_orient ne "R0" || $lower_orient ne "MX"} {
      violation "lane $lane tower stacks $upper_orient over $lower_orient, expected R0 over MX"
    }
    if {$upper_edge ne "bottom" || $lower_edge ne "top"} {
      violation "lane $lane sram pins face $upper_edge and $lower_edge, not the channel between them"
    }
    if {abs($lx0 - $ux0) > 0.01} {
      violation "lane $lane srams are not stacked in one column"
    }
    set channel [expr {$uy0 - $ly1}]
    if {abs($channel - $tower_channel) > $row_height} {
      violation [format "lane %d channel is %.1f um, expected %.0f um" $lane $channel $tower_channel]
    }
    if {$lane in {0 1} && abs($lx0 - $core_x0) > 0.01} {
      violation "lane $lane tower is not flush with the west core edge"
    }
    if {$lane in {2 3} && abs($ly0 - $core_y0) > 0.01} {
      violation "lane $lane tower is not flush with the south core edge"
    }
    dict set tower_bottom $lane $ly0
    dict set tower_left $lane $lx0
    puts [format "lane %d tower at (%.1f, %.1f), channel %.1f um" $lane [expr {$lx0 - $core_x0}] [expr {$ly0 - $core_y0}] $channel]
  }
  if {[dict size $tower_bottom] == 4} {
    if {[dict get $tower_bottom 0] <= [dict get $tower_bottom 1]} {
      violation "lane 0 tower is not north of lane 1"
    }
    if {[dict get $tower_left 2] >= [dict get $tower_left 3]} {
      violation "lane 2 tower is not west of lane 3"
    }
  }
}

# sram supply vias
if {"vias" in $checks} {
  set bare 0
  foreach entry [sram_supply_vias $block $macro_master] {
    lassign $entry inst pin columns reached vias
    if {$reached < $columns} {
      violation "[plain $inst] $pin has vias on $reached of $columns columns"
      incr bare
    }
  }
  if {[llength [sram_supply_vias $block $macro_master]] != 24} {
    violation "expected 24 sram supply pins with vias"
  }
}

# scan chains
# A chain is followed from its scan-in pad through scan data pins and lock-up
# latches, and through any buffers that repair put on the way.
if {"chains" in $checks} {
  proc next_stage {net} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && $frontier ne {}} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          set pin [[$iterm getMTerm] getName]
          if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
            return $inst
          }
          set master [$inst getMaster]
          set inputs [llength [lmap item [$inst getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]]
          if {$inputs == 1 && [$master getType] eq "CORE" && [$inst findITerm Q] eq "NULL"} {
            foreach out [$inst getITerms] {
              if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
              }
            }
          }
        }
      }
      set frontier $next
    }
    return NULL
  }
  # the output pads that a chain's last flop reaches through logic
  proc chain_exit {net} {
    set found {}
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && $frontier ne {}} {incr depth} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "c2p"} {
            foreach bterm [[[$inst findITerm pad] getNet] getBTerms] {
              lappend found [$bterm getName]
            }
          }
          if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE_N] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set frontier $next
    }
    return $found
  }

  set lengths {}
  foreach chain {0 1 2 3 4 5 6 7} {
    set group [expr {$chain / 2}]
    set port "lane${group}_data\[[expr {$chain % 2}]\]"
    set bterm [$block findBTerm $port]
    set net NULL
    if {$bterm ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad"} {
          set net [[[$iterm getInst] findITerm p2c] getNet]
        }
      }
    }
    set length 0
    set visited {}
    while {$net ne "NULL"} {
      set inst [next_stage $net]
      if {$inst eq "NULL" || [dict exists $visited $inst]} {
        break
      }
      dict set visited $inst 1
      if {[$inst findITerm SCD] ne "NULL"} {
        incr length
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$length == 0} {
      violation "chain $chain from $port reaches no scan flop"
    } elseif {"out_data\[$chain\]" ni [chain_exit $net]} {
      violation "chain $chain from $port does not reach out_data\[$chain\]"
    }
    lappend lengths $length
  }
  puts "chain lengths: $lengths"
  if {[tcl::mathfunc::min {*}$lengths] > 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest > 1.1 * $shortest} {
      violation "chains run from $shortest to $longest flops, more than 10% apart"
    }
  }
}

if {$violations ne {}} {
  puts "floorplan check: [llength $violations] violations"
  exit 1
}
puts "floorplan check passed"
