source flow/setup.tcl
source flow/clock_gates.tcl
source flow/scan.tcl
source flow/spares.tcl

set clock_gates [clock_gate_cells $cell_lib_slow]

read_db $build_dir/pdn.odb
set block [ord::get_db_block]

# scan swap
# The flops shift only while test_mode and scan_en are both high, since
# scan_en alone must leave the function alone, so their enable comes from an
# and gate on the two pads' core nets.
set scan_enable [odb::dbNet_create $block scan_shift_enable]
set shift_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_shift_gate]
[$shift_gate findITerm A] connect [scan_core_net $block test_mode]
[$shift_gate findITerm B] connect [scan_core_net $block scan_en]
[$shift_gate findITerm X] connect $scan_enable
lassign [scan_swap $block $scan_swap $scan_exclude $scan_enable] swapped kept
puts "scan swap: $swapped flops swapped, [llength $kept] kept out of the chains"
foreach name $kept {
  puts "  kept $name"
}

# clock gate test enables
# Synthesis ties the test enable of every clock gate that it inserts low. It
# joins the scan flops' enable, so that every gated register shifts, while the
# functional enables still gate in capture. The four group gates keep theirs
# tied, since they make the stagger.
set joined 0
foreach inst [$block getInsts] {
  set test_pin [clock_gate_pin $clock_gates $inst test]
  if {$test_pin eq {} || [string match *u_clock_reset.u_gate_* [$inst getName]]} {
    continue
  }
  set iterm [$inst findITerm $test_pin]
  set tie_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $scan_enable
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  incr joined
}
if {$joined == 0} {
  error "no clock gate test enable was joined to the scan enable"
}
puts "clock gates: $joined test enables joined to the scan enable"

# constraints
# Every object that the constraints name must exist, so a warning about a
# missing object stops the run.
set sdc $::env(SDC)
tee -variable sdc_messages [list read_sdc $sdc]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
if {$unmatched ne {}} {
  error "constraints name missing objects:\n[join $unmatched \n]"
}

# wire estimates and routing layers
set_wire_rc -signal -layer Metal3
set_wire_rc -clock -layer Metal4
set_routing_layers -signal [join $routing_layers -]

# Timing-driven placement runs well with the scan flops swapped in, and it
# met the core clock where wirelength-driven placement did not.
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# clock gates among their registers
# A gate sees the clock earlier than its registers by the tree below it, so
# that tree is kept short. Detailed placement legalizes the gates there.
foreach inst [$block getInsts] {
  set out_pin [clock_gate_pin $clock_gates $inst out]
  if {$out_pin eq {} || [string match *u_clock_reset.u_gate_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm $out_pin] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [scan_center [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $width / 2}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $height / 2}]
}

# spi_cs_n synchronizer at its pad
# The path from spi_cs_n to this synchronizer starts 16 ns after the spi_sclk
# edge and is bounded at 20 ns, so both stages stand just inside the core
# edge at the pad's core pin and detailed placement legalizes them there.
set cs_pin [[$block findBTerm spi_cs_n] getNet]
foreach iterm [$cs_pin getITerms] {
  if {[[$iterm getMTerm] getName] eq "pad"} {
    set cs_pad [$iterm getInst]
  }
}
set cs_core_pin [[$cs_pad findITerm p2c] getBBox]
set core [$block getCoreArea]
set inset [expr {10 * [$block getDefUnits]}]
set cs_x [expr {min(max([$cs_core_pin xCenter], [$core xMin] + $inset), [$core xMax] - $inset)}]
set cs_y [expr {min(max([$cs_core_pin yCenter], [$core yMin] + $inset), [$core yMax] - $inset)}]
set cs_stages [lsort [lmap inst [$block getInsts] {
  expr {[string match {u_core.u_spi_slave.u_sync_cs.stage_q_reg*} [$inst getName]] ? $inst : [continue]}
}]]
if {[llength $cs_stages] != 2} {
  error "spi_cs_n synchronizer: [llength $cs_stages] stages found, 2 expected"
}
foreach inst $cs_stages {
  $inst setLocation $cs_x $cs_y
  puts "spi_cs_n synchronizer: [$inst getName] at [expr {$cs_x / 1000.0}] [expr {$cs_y / 1000.0}]"
}

# scan chains
set lengths [scan_stitch $block $scan_chains_per_group $lockup_latch $tie_high \
  $sync_first_stage $build_dir/chains.txt]
puts "scan chains: $lengths"

# one tie cell per load
# Synthesis leaves one tie cell per module, and the one that holds an SRAM
# pair's write masks drove 131 pins through 0.48 ns at every corner, against
# the macro's 0.38 ns at fast (run r11).
repair_tie_fanout -separation 2 [join $tie_high /]
repair_tie_fanout -separation 2 [join $tie_low /]

# spare cells, after the chains so that no spare flop joins one
spare_cells $block $build_dir/spares.txt

# every endpoint, scan data pins included, is timed
# A port that is the source of a clock (out_clk) is no data endpoint: its
# timing is that clock's latency, which the output checks already use.
tee -variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if {[get_ports -quiet $name] ne {}} {
      lappend clock_ports $name
    }
  }
}
set loose {}
foreach line [split $unconstrained \n] {
  set name [string trim $line]
  if {$name ne {} && ![regexp {^Warning} $name] && $name ni $clock_ports} {
    lappend loose $name
  }
}
if {$loose ne {}} {
  error "unconstrained endpoints in $sdc: [lrange $loose 0 19]"
}

# every register has a clock, spare flops included
tee -variable unclocked {check_setup -verbose -no_clock}
set unclocked_pins [regexp -all -inline -line {^\s+\S+/\S+\s*$} $unclocked]
if {[regexp {unclocked} $unclocked] || $unclocked_pins ne {}} {
  error "unclocked registers in $sdc: [lrange [string trim $unclocked] 0 40]"
}

# repair
estimate_parasitics -placement

# A port net runs from its pin to its pad cell, where no buffer may stand.
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}

# Repair leaves nets that case analysis holds constant alone, yet scan_en and
# test_mode must reach every load in the test modes, so their case values
# are lifted while repair_design buffers them.
set held {}
foreach port [all_inputs] {
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  if {$value in {0 1}} {
    lappend held $port $value
    unset_case_analysis $port
  }
}
repair_design
foreach {port value} $held {
  set_case_analysis $value $port
}

# Pin swaps, gate cloning and the last gasp cost minutes on this netlist and
# gain little before the clock tree, so placement repair leaves them out.
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -max_iterations $repair_iterations
detailed_placement
check_placement -verbose

# supplies of every cell, scan, spare and repair cells included
# global_connect skips dont_touch cells, which the spares are, so they are
# freed for it
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$floating ne {}} {
  error "unconnected supply pins: [lrange $floating 0 19]"
}

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} >> $build_dir/place_timing.rpt

write_db $build_dir/place.tmp.odb
write_def $build_dir/place.def
file rename -force $build_dir/place.tmp.odb $build_dir/place.odb
