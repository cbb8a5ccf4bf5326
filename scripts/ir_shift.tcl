# Run by openroad with DB set to the routed database, VCD to the activity of
# the shift simulation and OUT to the report folder.

source flow/settings.tcl

set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set out $::env(OUT)
set supply_voltage 1.08
set limit_pct 2.0
set margin 1.25
set failures {}
file mkdir $out

set_thread_count $threads
read_db $::env(DB)
set database_hash [lindex [exec sha256sum $::env(DB)] 0]
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty $lib
}
read_sdc constraints/shift.sdc
set block [ord::get_db_block]

# supply pads
# Each rail is fed only at its five supply pad cells. The TopMetal2 shapes of
# their supply pins, where the bond pad lands, become the pins of one port
# per rail, which the grid analysis takes as its sources. The ports exist
# only in this session, and they are made before the activity is read
# because a change to the netlist clears the annotated activity.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set supply_pads {VDD {sg13g2_IOPadVdd vdd} VSS {sg13g2_IOPadVss vss}}
dict for {rail entry} $supply_pads {
  lassign $entry master pin_name
  set net [$block findNet $rail]
  if {[llength [$net getBTerms]] > 0} {
    lappend failures "$rail: the database already has a port on the rail"
  }
  set port [odb::dbBTerm_create $net ${rail}_pads]
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set pads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set pin [odb::dbBPin_create $port]
    foreach shape [[$inst findITerm $pin_name] getGeometries] {
      lassign $shape layer rect
      if {$layer eq $top_layer} {
        odb::dbBox_create $pin $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
    $pin setPlacementStatus FIRM
    set box [$pin getBBox]
    lappend pads [format "%s (%.2f, %.2f)" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  dict set sources $rail $pads
  if {[llength $pads] != 5} {
    lappend failures "$rail: [llength $pads] $master pads, expected 5"
  }
}

# wire load
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
estimate_parasitics -placement

# shift activity
# The generated shift clocks get their periods before the activity is read,
# so that the clock check of read_vcd compares against 40 ns.
report_clock_properties
read_vcd -scope ir_shift_tb/dut $::env(VCD)
tee -variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  lappend failures "activity annotation not reported"
  set annotated 0
  set unannotated 0
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0 || $annotated < 0.95 * $pins} {
  lappend failures "activity annotated on $annotated of $pins pins"
}

# shift power
# The grid analysis charges the whole power of an instance to its core
# supply pins. Pad cells whose vdd and vss pins lie on the rail are charged
# in full, although they drive their board loads from IOVDD, so the rail
# current is overstated by up to the pad power.
report_power > $out/power.rpt
set design_power [sta::design_power [sta::cmd_scene]]
set total_power [lindex $design_power 3]
set pad_power [lindex $design_power 23]
set cell_power [expr {$total_power - $pad_power}]

# static ir drop per rail
set input_failures $failures
foreach rail {VDD VSS} {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply_voltage : 0.0}]
  file delete $out/${rail}_connectivity.rpt $out/$rail.voltage.csv
  set ir_report {}
  set location none
  set passed 0
  if {[dict get $sources $rail] eq {}} {
    set result "no supply pad, grid not solved"
  } elseif {[catch {tee -variable ir_report [list analyze_power_grid -net $rail -error_file $out/${rail}_connectivity.rpt \
      -voltage_file $out/$rail.voltage.csv]} message]} {
    set ir_report {}
    set open_shapes 0
    if {[file exists $out/${rail}_connectivity.rpt]} {
      set open_shapes [regexp -all {violation type} [read [open $out/${rail}_connectivity.rpt]]]
    }
    set result "grid not solved ($message), $open_shapes unconnected shapes listed in ${rail}_connectivity.rpt"
  } elseif {![regexp {Total power\s*:\s*(\S+) W} $ir_report -> power]
      || ![regexp {Worstcase IR drop\s*:\s*(\S+) V} $ir_report -> drop]
      || ![string is double -strict $power] || ![string is double -strict $drop]} {
    set result "power or drop not found in the analysis report"
  } elseif {$power < 0.98 * $cell_power || $power > 1.02 * $total_power} {
    set result [format "the grid analysis draws %.2f mW, outside %.2f mW (cells) to %.2f mW (cells and pads)" \
      [expr {1000.0 * $power}] [expr {1000.0 * $cell_power}] [expr {1000.0 * $total_power}]]
  } else {
    set drop_pct [expr {100.0 * $drop / $supply_voltage}]

    # worst pin in the voltage map
    set worst {}
    set voltages [open $out/$rail.voltage.csv]
    gets $voltages
    while {[gets $voltages line] >= 0} {
      lassign [split $line ,] name terminal layer x y voltage
      set pin_drop [expr {$rail eq "VDD" ? $supply_voltage - $voltage : $voltage}]
      if {$worst eq {} || $pin_drop > [lindex $worst 0]} {
        set worst [list $pin_drop [string map {\\ {}} $name] $x $y]
      }
    }
    close $voltages
    lassign $worst worst_drop worst_name worst_x worst_y
    set location [format "%s (%.2f, %.2f), %.2f mV" $worst_name $worst_x $worst_y [expr {1000.0 * $worst_drop}]]
    set result [format "%.2f mW on the rail (cells %.2f mW), worst drop %.2f mV (%.3f%%), at %.2fx %.2f mV (%.3f%%), limit %.1f%%" \
      [expr {1000.0 * $power}] [expr {1000.0 * $cell_power}] [expr {1000.0 * $drop}] $drop_pct \
      $margin [expr {1000.0 * $margin * $drop}] [expr {$margin * $drop_pct}] $limit_pct]
    set passed [expr {$margin * $drop_pct <= $limit_pct}]
    if {!$passed} {
      append result ", above the limit"
    }
  }
  puts "$rail: $result"
  if {!$passed} {
    lappend failures "$rail: $result"
  }

  set report [open $out/$rail.rpt w]
  puts $report "Static IR drop in scan shift with random fill, net $rail"
  puts $report ""
  puts $report "database        $::env(DB)"
  puts $report "database sha256 $database_hash"
  puts $report "activity        $::env(VCD)"
  puts $report "annotated pins  $annotated of $pins"
  puts $report "corner          slow, $supply_voltage V, 125 C"
  puts $report [format "shift power     %.2f mW (cells %.2f mW, pad cells %.2f mW)" \
    [expr {1000.0 * $total_power}] [expr {1000.0 * $cell_power}] [expr {1000.0 * $pad_power}]]
  puts $report "sources         [join [dict get $sources $rail] {, }]"
  puts $report ""
  puts $report [string trim $ir_report]
  puts $report ""
  puts $report "worst pin       $location"
  puts $report "$rail: $result"
  puts $report "verdict         [expr {$passed && $input_failures eq {} ? "PASS" : "FAIL"}]"
  close $report
}

if {$failures eq {}} {
  puts "PASS: shift-mode static IR drop at or below $limit_pct% on VDD and VSS at ${margin}x the shift power"
} else {
  puts "FAIL: [join $failures {; }]"
  exit 1
}
