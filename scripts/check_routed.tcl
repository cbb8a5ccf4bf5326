# Run by openroad with DB set to the routed .odb, or to a .def that is read
# against the kit's LEF.

source flow/settings.tcl
set database $::env(DB)

# limits
# The core is sized so that the routed design fills 52%, so a miss of more
# than a point means the core must be sized again.
set utilization_target 52.0
set utilization_band 1.0
set hold_share_limit 8.0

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

set failures 0
proc verdict {passed message} {
  global failures
  if {$passed} {
    puts "PASS $message"
  } else {
    puts "FAIL $message"
    incr failures
  }
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
puts [format "die (%.2f, %.2f) to (%.2f, %.2f), %.2f x %.2f um" [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]]]
puts [format "core (%.2f, %.2f) to (%.2f, %.2f), %.2f x %.2f um" [um [$core xMin]] [um [$core yMin]] \
  [um [$core xMax]] [um [$core yMax]] $core_width $core_height]

# cell census
# Fill and decap cells (CORE SPACER in the kit's LEF) are left out. Tie cells,
# antenna diodes, clock buffers and hold buffers are cells and count.
set excluded_masters {sg13g2_fill_* sg13g2_decap_*}
set cell_count 0
set cell_area 0.0
set excluded_count 0
set excluded_area 0.0
set macro_count 0
set macro_area 0.0
set sram_count 0
set tie_count 0
set diode_count 0
set hold_count 0
set hold_area 0.0
set delay_count 0
set delay_area 0.0
set delay_outside_hold 0
set hold_union_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    if {$master_name eq $macro_master} {
      incr sram_count
    }
    continue
  }
  if {![string match CORE* $type]} {
    continue
  }
  set excluded 0
  foreach pattern $excluded_masters {
    if {[string match $pattern $master_name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr excluded_count
    set excluded_area [expr {$excluded_area + $area}]
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_tie* $master_name]} {
    incr tie_count
  }
  if {$type eq "CORE_ANTENNACELL"} {
    incr diode_count
  }

  # hold repair names its buffers hold<n>, and delay cells count wherever they stand
  set is_hold [string match hold* [$inst getName]]
  set is_delay [string match sg13g2_dlygate* $master_name]
  if {$is_hold} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {$is_delay} {
    incr delay_count
    set delay_area [expr {$delay_area + $area}]
    if {!$is_hold} {
      incr delay_outside_hold
    }
  }
  if {$is_hold || $is_delay} {
    set hold_union_area [expr {$hold_union_area + $area}]
  }
}
puts [format "standard cells: %d, %.0f um2 (%d tie cells and %d antenna diodes included)" \
  $cell_count $cell_area $tie_count $diode_count]
puts [format "fill and decap left out: %d, %.0f um2" $excluded_count $excluded_area]
puts [format "macros: %d, %.0f um2 (%d %s)" $macro_count $macro_area $sram_count $macro_master]

# utilization
set problems {}
if {[llength [$block getRows]] == 0} {
  lappend problems "no rows"
}
if {$core_width <= $monitor_side || $core_height <= $monitor_side} {
  lappend problems [format "core %.2f x %.2f um leaves no room beside the monitor corner" $core_width $core_height]
}
if {$sram_count != 8} {
  lappend problems "$sram_count srams where eight are expected"
}
if {$cell_count == 0} {
  lappend problems "no standard cells"
}
if {$problems ne {}} {
  verdict 0 "utilization cannot be computed: [join $problems {, }]"
} else {
  set monitor_area [expr {$monitor_side * $monitor_side}]
  set usable [expr {$core_width * $core_height - $monitor_area}]
  set used [expr {$cell_area + $macro_area}]
  set utilization [expr {100.0 * $used / $usable}]
  verdict [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "utilization %.2f%% (cells %.0f um2 + srams %.0f um2 over core less monitor %.0f um2), target %.0f%% +/- %.1f" \
      $utilization $cell_area $macro_area $usable $utilization_target $utilization_band]

  # core side for the target
  set exact_side [expr {sqrt($used / ($utilization_target / 100.0) + $monitor_area)}]
  set grid_side [expr {ceil($exact_side / $core_grid - 1e-9) * $core_grid}]
  set smaller_side [expr {$grid_side - $core_grid}]
  puts [format "core side for %.0f%%: %.2f um, on the %.2f um grid %.2f um (%.2f%%) or %.2f um (%.2f%%)" \
    $utilization_target $exact_side $core_grid \
    $grid_side [expr {100.0 * $used / ($grid_side * $grid_side - $monitor_area)}] \
    $smaller_side [expr {100.0 * $used / ($smaller_side * $smaller_side - $monitor_area)}]]
}

# hold buffer share
puts [format "hold repair cells (hold*): %d, %.0f um2, %.2f%% of cell area" \
  $hold_count $hold_area [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0}]]
puts [format "delay cells (sg13g2_dlygate*): %d, %.0f um2, %.2f%% of cell area, %d of them not named hold*" \
  $delay_count $delay_area [expr {$cell_area > 0 ? 100.0 * $delay_area / $cell_area : 0}] $delay_outside_hold]
if {$cell_count == 0} {
  verdict 0 "hold buffer share cannot be computed: no standard cells"
} else {
  set hold_share [expr {100.0 * $hold_union_area / $cell_area}]
  verdict [expr {$hold_share < $hold_share_limit}] \
    [format "hold buffer share %.2f%% (hold repair and delay cells %.0f um2 of %.0f um2), limit below %.0f%%" \
      $hold_share $hold_union_area $cell_area $hold_share_limit]
}

if {$failures > 0} {
  puts "routed check: $failures failed"
  exit 1
}
puts "routed check passed"
