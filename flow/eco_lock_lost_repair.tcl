source flow/settings.tcl
source flow/eco_ports.tcl

set_thread_count $threads

source flow/corners.tcl
source $::env(PATCH)

# One mode a session on the extracted patched database, as in the 1.0 ECO
# stage. Every start cell is under dont_touch and locked, so that repair can
# only resize the new cells and add buffers, and no start cell moves.
set mode $::env(MODE)
read_db $::env(IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# The extraction rules hold one nominal model; sign-off reads about 11% more
# resistance and capacitance at slow and less at fast, hence the margins.
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

# With both corners loaded, out_clk's latency mixes them, so the symbol port
# is left out of the functional session and judged with one corner loaded.
if {$mode eq "func"} {
  set_false_path -to [get_ports {out_data* out_valid}]
}

proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s, %s: worst setup %.3f ns, worst hold %.3f ns" $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_slack "$mode, patched"

# new cells and their paths
set new_names [split [string trim [exec cat $::env(NEW_CELLS)]] \n]
foreach name $new_names {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    foreach pin {D SCD} {
      if {[$inst findITerm $pin] ne "NULL"} {
        report_checks -through [get_pins $name/$pin] -path_delay min -format end -corner fast
      }
    }
  }
}

remove_fillers
set start_places [dict create]
set start_masters [dict create]
set released [dict create]
set new_cells [dict create]
foreach name $new_names {
  dict set new_cells $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set start_places $name [$inst getLocation]
    dict set start_masters $name [[$inst getMaster] getName]
    $inst setPlacementStatus LOCKED
    if {![dict exists $new_cells $name] && ![$inst isDoNotTouch]} {
      dict set released $name 1
      $inst setDoNotTouch 1
    }
  }
}
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
set ports [eco_ports_hold $block]

global_route -start_incremental

# Repair runs only where the patch's own pins need it. Repair over the
# whole die would meet the start's dont_touch cells (RSZ-3006 on a 1.0 net
# above the wire length of the 1.0 ECO) and its own margins on paths that the
# ECO did not touch. The patch's pins are the new cells' pins and the data
# pins of the changed registers.
set patch_pins {}
foreach name [concat $new_names [lmap name $eco_registers_changed {string map {[ \\[ ] \\]} $name}]] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && $pin ne ""} {
        lappend patch_pins $pin
      }
    }
  }
}
proc worst_pin_slack {pins kind} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin $kind]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set worst_setup [worst_pin_slack $patch_pins slack_max]
puts [format "eco repair: worst setup on the patch's %d pins %.3f ns" [llength $patch_pins] $worst_setup]
if {$mode eq "func" && $worst_setup < 0.1} {
  repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
    -skip_buffer_removal -max_iterations $repair_iterations
}

# The new chain links are timed for hold too: with scan_en free, each
# flip-flop's scan input is timed on the same group clock as in shift, so
# that hold repair covers the links within group 1. The scan_en port's own
# paths, static in every mode, are left out of this session.
if {$mode eq "func"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set worst_hold [worst_pin_slack $patch_pins slack_min]
puts [format "eco repair: worst hold on the patch's pins %.3f ns" $worst_hold]
if {$worst_hold < 0.1} {
  repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning
}

# new and resized cells move; start cells stay
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict exists $new_cells $name] && [[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![dict exists $new_cells $name] && [$inst getLocation] ne $place} {
    incr moved
  }
}
if {$moved > 0} {
  error "eco repair: $moved start cells moved"
}

# nets on added or resized cells are routed again
set touched {}
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && (![dict exists $start_masters $name]
      || [dict get $start_masters $name] ne $master)} {
    if {![dict exists $start_masters $name]} {
      lappend added $name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
puts "eco repair: [llength $added] cells added: $added"
puts "eco repair: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
set report [open $::env(OUT_DIR)/eco_${mode}_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report
set report [open $::env(OUT_DIR)/eco_${mode}_added.txt w]
puts $report [join $added \n]
close $report

if {[dict size $touched] > 0} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(OUT_DIR)/eco_${mode}_drc.rpt -droute_end_iter 40 -verbose 1
} else {
  global_route -end_incremental
}

# diodes for the patch's nets and this round's, after detailed routing as in
# the 1.0 routing and ECO stages
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $::env(OUT_DIR)/eco_${mode}_antenna_$round.rpt]
  puts "eco repair antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  foreach net $held {
    $net setDoNotTouch 1
  }
  detailed_placement
  check_placement
  detailed_route -output_drc $::env(OUT_DIR)/eco_${mode}_drc.rpt -droute_end_iter 40 -verbose 1
}
set violations [check_antennas -report_file $::env(OUT_DIR)/eco_${mode}_antenna.rpt]
if {$violations > 0} {
  error "eco repair: $violations nets break the antenna rules after two rounds of diodes"
}

eco_ports_release $ports

# the start's dont_touch and lock are put back as they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    $inst setPlacementStatus PLACED
    if {[dict exists $released $name]} {
      $inst setDoNotTouch 0
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name] && [[$inst getMaster] getType] eq "CORE" && [lsearch -exact $new_names $name] < 0} {
    lappend new_names $name
  }
}
set report [open $::env(OUT_DIR)/eco_${mode}_cells.txt w]
puts $report [join $new_names \n]
close $report

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
