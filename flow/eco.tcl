source flow/settings.tcl

set_thread_count $threads

source flow/corners.tcl

# One mode a session, each with both corners loaded: func first, then
# capture, whose reset tree is timed from the rst_n pin.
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
report_slack "$mode, routed"

# fixed cells
# Every cell placed so far stays where it is, so that only new and resized
# cells move when the repairs are legalized.
remove_fillers
set routed_masters [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    dict set routed_masters [$inst getName] [[$inst getMaster] getName]
  }
}
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}

# repair
global_route -start_incremental

# clock pins at the end of long wires
# The tree left a flip-flop 772 um from its driver on an upper tree net, and
# its clock pin read 154.6 ps of slew at typical against 150 ps (run r13). A
# flip-flop more than 500 um from its clock driver gets a buffer beside it.
if {$mode eq "func"} {
  set far_sinks {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [$master getType] ne "CORE" || ![$master isSequential]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > 500 * [$block getDbUnitsPerMicron]} {
        lappend far_sinks $iterm
      }
    }
  }
  foreach iterm $far_sinks {
    lassign [$iterm getAvgXY] found x y
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list [sta::find_pin $name]] \
      -buffer_name clock_sink_buffer -net_name clock_sink -location [list \
      [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    [$iterm getNet] setSigType CLOCK
    puts "eco: clock buffer at $name"
  }
}

# sram read data
# Repair never buffers a macro's output, and two read-data nets of 58 fF on
# this extraction read 73 fF at sign-off against the SRAM's 64 fF (run r11).
# A net above 48 fF gets a buffer at the pin that takes every load.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set load [sta::Net_capacitance [sta::find_net [$net getName]] [sta::cmd_scene] max]
    if {$load < 48e-15} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
      }
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name sram_read_buffer \
      -net_name sram_read -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    incr sram_buffers
  }
}
puts "eco: $sram_buffers sram outputs buffered"

# sram inputs
# Repair leaves the macro's own slew limit alone: a nor2b_1 drove an SRAM
# enable through 0.67 ns at slow on sign-off's extraction, against 0.595 ns
# (run r12). An input above 0.45 ns here gets a buffer beside the pin.
set sram_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[get_property $pin slew_max] < 0.45} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $pin] -buffer_name sram_input_buffer \
      -net_name sram_input -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    incr sram_buffers
  }
}
puts "eco: $sram_buffers sram inputs buffered"

# Slew and load on the extracted wires, with margins for sign-off's 12% more
# capacitance at slow. In a test mode the case values are lifted, as at
# placement, so that the reset and clock-select nets that test_mode holds
# constant in func are repaired too.
set held {}
if {$mode ne "func"} {
  foreach port [all_inputs] {
    set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$value in {0 1}} {
      lappend held $port $value
      unset_case_analysis $port
    }
  }
}
# A 2.1 ns slew here read 2.52 ns at sign-off on a 540 um net (run r11).
# Nets of 600 to 1,000 um on buf_1 drivers, most of them the capture reset
# tree, took up to 11 diodes after this repair and then broke slew, load and
# recovery at sign-off (run r13), so nets over 600 um are split here.
repair_design -slew_margin 25 -cap_margin 25 -max_wire_length 600
foreach {port value} $held {
  set_case_analysis $value $port
}

# Repair splits the long wires with buf_1 and buf_2, and times the new nets
# without wires, since only the old nets carry extracted parasitics. At
# sign-off two such buffers on one path read 0.46 to 0.62 ns each and set the
# worst setup path at +0.131 ns (run r13e), and one on the spi_sclk pad net
# took 0.06 ns off hold at fast. Every split buffer is raised to buf_4.
set wire_master [[ord::get_db] findMaster sg13g2_buf_4]
set wire_buffers 0
foreach inst [$block getInsts] {
  if {[string match wire* [$inst getName]] && ![dict exists $routed_masters [$inst getName]]
      && [[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    $inst swapMaster $wire_master
    incr wire_buffers
  }
}
puts "eco: $wire_buffers wire buffers raised to buf_4"

# A split that leaves a weak driver on a long piece is not seen either: an
# o21ai_1 drove 450 um to its new wire buffer and read 2.80 ns of slew at
# sign-off against 2.51 ns (run r23). A drive-1 cell more than 250 um from a
# load of a new wire buffer's net gets a buf_4 beside it.
set weak_drivers 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]] || [dict exists $routed_masters [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"
      || ![string match *_1 [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set loads {}
  set reach 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {$reach <= 250 * [$block getDbUnitsPerMicron]} {
    continue
  }
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name weak_driver_buffer \
    -net_name weak_driver -location [list [expr {double($driver_x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($driver_y) / [$block getDbUnitsPerMicron]}]]
  incr weak_drivers
}
puts "eco: $weak_drivers weak drivers of long split nets buffered"

# Sign-off read the combiner's worst path 0.46 ns worse than this nominal
# extraction at slow (run r08), hence the setup margin.
repair_timing -setup -setup_margin 0.4 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -skip_buffer_removal -max_iterations $repair_iterations
repair_timing -hold -hold_margin 0.1 -skip_pin_swap -skip_gate_cloning

# resized cells may move too
dict for {name master} $routed_masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose

# Nets on added or resized cells lose their wires and are routed again.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE" && (![dict exists $routed_masters $name]
      || [dict get $routed_masters $name] ne $master)} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_${mode}_drc.rpt -droute_end_iter 40 -verbose 1

# Diodes go in after detailed routing, as in the routing stage. The routed
# cells stay locked until then: a legalization with them free moved
# neighbours under routed wires, and the router stopped with DRT-1231.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $build_dir/eco_${mode}_antenna_$round.rpt]
  puts "eco antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  # the pad clock net keeps dont_touch outside the repair, as in routing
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
  detailed_route -output_drc $build_dir/eco_${mode}_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build_dir/eco_${mode}_antenna.rpt
foreach name [dict keys $routed_masters] {
  [$block findInst $name] setPlacementStatus PLACED
}

# every net of cells has a wire; run r07 ended with ten new nets unrouted
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getBTerms]] == 0
      && [llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "[llength $unrouted] nets without a wire after the ECO: [lrange $unrouted 0 9]"
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $::env(OUT).tmp
file rename -force $::env(OUT).tmp $::env(OUT)
