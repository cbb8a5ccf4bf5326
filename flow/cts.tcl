source flow/settings.tcl

set_thread_count $threads

source flow/corners.tcl
source flow/clock_gates.tcl

set clock_gates [clock_gate_cells $cell_lib_slow]

read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sdc $::env(SDC)
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# forwarded clock
# The inverter of the out_clk delay chain is taken off the pad clock while the
# tree is built and put back on the pad net afterwards, so that the forwarded
# clock never passes a tree buffer. Its chain is kept from repair.
set forward_inverter [$block findInst u_core.u_out_port.u_clock_delay.u_inv]
set forward_pin [$forward_inverter findITerm A]
set pad_clock_net [$forward_pin getNet]
$forward_pin disconnect

# tree
# The kit's cells allow a fanout of 8 on clock nets too, so clusters stay at 8.
# Repeaters every 400 um rather than 100 took about 0.8 ns off the deepest
# register latency, which the out_data budget against out_clk needs.
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 400 -repair_clock_nets

$forward_pin connect $pad_clock_net
set_dont_touch [get_nets [$pad_clock_net getName]]
foreach inst [$block getInsts] {
  if {[string match u_core.u_out_port.u_clock_delay.* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set_dont_touch [get_nets [[$iterm getNet] getName]]
      }
    }
  }
}

# clock fanout
# The builder drives each lane tree and the spi tree from one root buffer
# with 16 to 32 leaf buffers, over the kit's limit of 8. Such a net gets a
# buffer for every 8 of its loads, which are taken in order of x.
set clock_fanout 8
set wide_nets {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  if {[llength [$net getITerms]] - 1 > $clock_fanout} {
    lappend wide_nets $net
  }
}
set split_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_count 0
foreach net $wide_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y $iterm]
    }
  }
  set loads [lsort -integer -index 0 $loads]
  for {set start 0} {$start < [llength $loads]} {incr start $clock_fanout} {
    set group [lrange $loads $start [expr {$start + $clock_fanout - 1}]]
    set branch_net [odb::dbNet_create $block clock_split_net_$split_count]
    $branch_net setSigType CLOCK
    set branch [odb::dbInst_create $block $split_master clock_split_$split_count]
    set xs {}
    set ys {}
    foreach load $group {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $branch_net
      lappend xs $x
      lappend ys $y
    }
    [$branch findITerm A] connect $net
    [$branch findITerm X] connect $branch_net
    $branch setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $branch setPlacementStatus PLACED
    incr split_count
  }
  puts "clock net [$net getName]: [llength $loads] loads behind [expr {([llength $loads] + $clock_fanout - 1) / $clock_fanout}] buffers"
}
global_connect

# tree buffers stand where the builder put them until legalized
detailed_placement

# constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# clock latency balance
# The builder gives each group gate a tree of its own and never balances them
# against each other. Routed in run r09, group 0 arrived 0.85 ns and group 3 0.3 ns
# before groups 1 and 2, and the reset synchronizers and stagger counter on
# the ungated clock 1.9 ns before. In capture rst_n makes every register a
# port register, which must lie within 0.5 ns of their mean, and the early
# synchronizers had hold repair pad the shared reset tree by 1.9 ns. Each
# early branch therefore gets delay cells at its root, measured at the slow
# corner as they go in.
proc slow_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set sum [expr {$sum + [dict get $times clk slow]}]
  }
  return [expr {$sum / [llength $pins] * 1e9}]
}
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the gate, mux or pad at the head of a clock net's tree
# Tree repair adds buffers of its own (wire*) on long leaf nets, so every
# buffer and delay cell is passed through.
proc tree_root {net} {
  set inst [[$net getFirstOutput] getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    return $name
  }
  return [tree_root [[$inst findITerm A] getNet]]
}

# gate drivers
# The builder leaves each group gate, an slgcp_1, driving 0.2 pF of wire to
# its tree roots, with 1.1 ns of slew and 0.9 ns of delay at slow. A buf_16
# beside each gate takes that load, and a buf_8 beside each inserted gate.
set gate_nets [dict create]
set inserted_drivers 0
foreach inst [$block getInsts] {
  set out_pin [clock_gate_pin $clock_gates $inst out]
  if {$out_pin eq {}} {
    continue
  }
  set group_gate [string match u_core.u_clock_reset.u_gate_*.u_cell [$inst getName]]
  set loads {}
  foreach iterm [[[$inst findITerm $out_pin] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [sta_pin $iterm]
    }
  }
  lassign [$inst getLocation] x y
  set driver [insert_buffer -buffer_cell [expr {$group_gate ? "sg13g2_buf_16" : "sg13g2_buf_8"}] -load_pins $loads \
    -buffer_name clock_gate_drive -net_name clock_gate_net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $driver
  if {$group_gate} {
    dict set gate_nets [$inst getName] [[[sta::sta_to_db_inst $driver] findITerm X] getNet]
  } else {
    incr inserted_drivers
  }
}
puts "inserted clock gate drivers: $inserted_drivers"
estimate_parasitics -placement

# Every clock gate, a group gate or one that synthesis inserted, roots a
# branch of its own, found by the gate cell's Liberty function. The builder
# hangs an inserted gate on a leaf of its group's tree, so its registers
# arrive later than the group's free registers by the gate and its own tree,
# 0.1 to 0.6 ns at slow (run r22). The target is the ninth decile of the
# branches, and every earlier register gets there: a whole group that is
# early by a delay at its tree's root, then each early inserted gate ahead
# of its clock pin, so that the gate and its registers move together and its
# enable keeps its timing, and each leaf of early free registers ahead of
# its flip-flops. The latest tenth of the branches stays late, within the
# window: taken as the target, it would hold the symbol port registers
# 0.25 ns past release 1.1's, which was the whole of out_data's margin.
proc register_branches {} {
  set branches [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend branches [tree_root [$iterm getNet]] $iterm
  }
  return $branches
}
proc is_gate_root {root} {
  global block clock_gates
  set inst [$block findInst $root]
  return [expr {$inst ne "NULL" && [clock_gate_pin $clock_gates $inst clock] ne {}}]
}
proc is_group_gate {root} {
  return [string match u_core.u_clock_reset.u_gate_*.u_cell $root]
}
# the group gate ahead of an inserted gate
proc gate_group {root} {
  global block clock_gates
  set gate [$block findInst $root]
  return [tree_root [[$gate findITerm [clock_gate_pin $clock_gates $gate clock]] getNet]]
}
proc branch_latency {iterms} {
  return [slow_latency [lmap iterm $iterms {sta_pin $iterm}]]
}

set register_pins [register_branches]
set latencies {}
dict for {root iterms} $register_pins {
  set latency [branch_latency $iterms]
  puts [format "clk registers behind %s: %d at %.3f ns" $root [llength $iterms] $latency]
  if {[is_gate_root $root]} {
    lappend latencies $latency
  }
}
set latencies [lsort -real $latencies]
set target [lindex $latencies [expr {int(0.9 * ([llength $latencies] - 1))}]]
puts [format "clock branch target: %.3f ns, ninth decile of %d branches from %.3f to %.3f ns" $target \
  [llength $latencies] [lindex $latencies 0] [lindex $latencies end]]

# A buf_4 goes in ahead of the load pins first, and delay cells then go in
# one at a time ahead of it, until the arrival at the loads has grown by the
# amount needed. Delay cells that drove the flip-flops themselves gave 972
# clock pins up to 310 ps of slew at typical against 150 ps (run r23).
proc delay_branch {load_iterms needed} {
  global block
  set pins [lmap iterm $load_iterms {sta_pin $iterm}]
  set start [slow_latency $pins]
  lassign [[lindex $load_iterms 0] getAvgXY] found x y
  set location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
    [expr {double($y) / [$block getDbUnitsPerMicron]}]]
  set front [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pins -location $location \
    -buffer_name clock_delay -net_name clock_delay_net]
  set front_pin [sta::find_pin "[get_full_name $front]/A"]
  set cells [list $front]
  for {set count 0} {$count < 30} {incr count} {
    set remaining [expr {$needed - ([slow_latency $pins] - $start)}]
    if {$remaining < 0.08} {
      break
    } elseif {$remaining > 0.6} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$remaining > 0.3} {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    lappend cells [insert_buffer -buffer_cell $cell -load_pins [list $front_pin] -location $location \
      -buffer_name clock_delay -net_name clock_delay_net]
  }
  # a dont_touch load takes no buffer ahead of it, so the branch is held last
  foreach cell $cells {
    set_dont_touch $cell
  }
  return [expr {[slow_latency $pins] - $start}]
}

# whole groups
# Behind a group gate the delay goes ahead of the register tree, which the
# builder roots at a clkbuf_regs buffer of its own where the gate also
# clocks srams or a clock mux. A group moves by what its latest register,
# free or gated, lacks.
set group_latest [dict create]
dict for {root iterms} $register_pins {
  if {[is_group_gate $root]} {
    set group $root
  } elseif {[is_gate_root $root]} {
    set group [gate_group $root]
  } else {
    continue
  }
  set latest [tcl::mathfunc::max {*}[lmap iterm $iterms {slow_latency [list [sta_pin $iterm]]}]]
  if {![dict exists $group_latest $group] || $latest > [dict get $group_latest $group]} {
    dict set group_latest $group $latest
  }
}
dict for {root latest} $group_latest {
  if {$target - $latest < 0.1} {
    continue
  }
  set gate_net [dict get $gate_nets $root]
  set loads {}
  set all_loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend all_loads $iterm
      if {[string match clkbuf_regs_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
  }
  if {$loads eq {}} {
    set loads $all_loads
  }
  puts [format "clock delay behind %s: %.3f ns" $root [delay_branch $loads [expr {$target - $latest}]]]
}

# inserted gates
set register_pins [register_branches]
set gate_delays 0
dict for {root iterms} $register_pins {
  if {![is_gate_root $root] || [is_group_gate $root]} {
    continue
  }
  set latency [branch_latency $iterms]
  if {$target - $latency < 0.1} {
    continue
  }
  set gate [$block findInst $root]
  delay_branch [list [$gate findITerm [clock_gate_pin $clock_gates $gate clock]]] [expr {$target - $latency}]
  incr gate_delays
}
puts [format "inserted clock gates delayed: %d" $gate_delays]

# leaves of free registers
# The symbol port registers leave their leaves below and are set on their
# own.
set leaf_delays 0
dict for {root iterms} $register_pins {
  if {![is_group_gate $root]} {
    continue
  }
  set leaves [dict create]
  foreach iterm $iterms {
    set name [[$iterm getInst] getName]
    if {![string match u_core.u_out_port.data_q_reg* $name] && $name ne "u_core.u_out_port.out_valid_reg"} {
      dict lappend leaves [[$iterm getNet] getName] $iterm
    }
  }
  dict for {net leaf_iterms} $leaves {
    set needed [expr {$target - [branch_latency $leaf_iterms]}]
    if {$needed >= 0.1} {
      delay_branch $leaf_iterms $needed
      incr leaf_delays
    }
  }
}
puts [format "leaves of free registers delayed: %d" $leaf_delays]

# The ungated registers take theirs at their own clock pins.
set ungated [dict create]
foreach iterm [dict get $register_pins u_pad_clk] {
  dict lappend ungated [[$iterm getNet] getName] $iterm
}
dict for {net iterms} $ungated {
  set needed [expr {$target - [slow_latency [lmap iterm $iterms {sta_pin $iterm}]]}]
  if {$needed > 0.1} {
    puts [format "clock delay at %s: %.3f ns" [[[lindex $iterms 0] getInst] getName] \
      [delay_branch $iterms $needed]]
  }
}

# symbol port registers
# out_data meets out_clk with only a few tens of ps at slow, and most of the
# path is the pad into 10 pF, so the registers that drive the port, which
# stand at their pads along 1.3 mm of the east edge, take a branch of their
# own off their group gate's driver: a trunk with a buffer every 400 um and
# a leaf for every 200 um of the edge. Two leaves of 650 um each ran on
# Metal2 and broke the antenna ratio at a clock pin (run r12). Delay cells at
# the root then set the branch 0.25 ns before the other registers, which
# read 0.44 ns before their mean once routed (run r12, 0.35 ns set here),
# against the port registers' window of 0.5 ns.
set symbol_iterms {}
foreach inst [$block getInsts] {
  if {[string match u_core.u_out_port.data_q_reg* [$inst getName]]
      || [$inst getName] eq "u_core.u_out_port.out_valid_reg"} {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    lappend symbol_iterms [list $y $x [$inst findITerm CLK]]
  }
}
set symbol_iterms [lsort -integer -index 0 $symbol_iterms]
set symbol_gate [$block findInst [tree_root [[lindex $symbol_iterms 0 2] getNet]]]
set end_x [expr {round([tcl::mathop::+ {*}[lmap item $symbol_iterms {lindex $item 1}]] / [llength $symbol_iterms])}]
set end_y [expr {round([tcl::mathop::+ {*}[lmap item $symbol_iterms {lindex $item 0}]] / [llength $symbol_iterms])}]
lassign [$symbol_gate getLocation] start_x start_y
set spacing [expr {400 * [$block getDbUnitsPerMicron]}]
set steps [expr {max(1, int(ceil(hypot($end_x - $start_x, $end_y - $start_y) / $spacing)))}]
proc clock_buffer {name master input x y} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
set trunk_input [dict get $gate_nets [$symbol_gate getName]]
for {set step 1} {$step <= $steps} {incr step} {
  set buffer [clock_buffer clock_symbol_trunk_$step sg13g2_buf_16 $trunk_input \
    [expr {$start_x + ($end_x - $start_x) * $step / $steps}] [expr {$start_y + ($end_y - $start_y) * $step / $steps}]]
  if {$step == 1} {
    set trunk_root [$buffer findITerm A]
  }
  set trunk_input [[$buffer findITerm X] getNet]
}
set leaf_span [expr {200 * [$block getDbUnitsPerMicron]}]
set groups {}
set group {}
foreach item $symbol_iterms {
  if {$group ne {} && [lindex $item 0] - [lindex $group 0 0] > $leaf_span} {
    lappend groups $group
    set group {}
  }
  lappend group $item
}
lappend groups $group
set leaf 0
foreach group $groups {
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group])}]
  set buffer [clock_buffer clock_symbol_leaf_$leaf sg13g2_buf_8 $trunk_input $x $y]
  foreach item $group {
    set iterm [lindex $item 2]
    set old_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [[$buffer findITerm X] getNet]
    # a tree buffer left without loads goes
    if {[llength [$old_net getITerms]] == 1} {
      set orphan [[$old_net getFirstOutput] getInst]
      odb::dbInst_destroy $orphan
      odb::dbNet_destroy $old_net
    }
  }
  incr leaf
}
puts "symbol port leaves: $leaf"
global_connect
estimate_parasitics -placement
set symbol_pins [lmap item $symbol_iterms {sta_pin [lindex $item 2]}]
set needed [expr {$target - 0.25 - [slow_latency $symbol_pins]}]
if {$needed > 0.1} {
  delay_branch [list $trunk_root] $needed
}
puts [format "symbol port registers: %.3f ns" [slow_latency $symbol_pins]]
global_connect
estimate_parasitics -placement

# repair
# A port net runs from a bond pin to its pad cell, where no buffer may stand,
# so repair has to work behind the pads. Left free, hold repair put a buffer
# between the spi_mosi bond pin and its pad.
foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}

# With both corners loaded, out_clk's latency mixes them (slow data against
# a fast strobe) and shows out_data several ns short, so the symbol port is
# left out of repair and of this session's figures, and judged with one
# corner loaded.
set_false_path -to [get_ports {out_data* out_valid}]

# Without a margin repair stopped at -0.19 ns on the demodulator's v_re
# registers, which were still -0.09 ns after extraction (run r06).
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -max_iterations $repair_iterations

# Hold, slew and the test modes are repaired after this session, one mode
# and one corner at a time.
detailed_placement
check_placement -verbose

# global_connect skips dont_touch cells, which the delay cells and gate
# drivers are, so they are freed for it
set held [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}

write_db $build_dir/cts_tree.odb

# reports
estimate_parasitics -placement

# sram clock lead
# The tree builder gives the sram clock pins a shallow tree of their own,
# which arrives 0.55 to 0.8 ns ahead of the deskew registers. The towers stand
# 1.5 to 2 mm from the group gates, so no earlier tap of the group tree
# reaches them sooner, and hold repair pads the sram inputs for the rest of
# the macro's 0.84 ns input hold.
proc slow_arrival {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise 1]
  return [expr {[dict get $times clk slow] * 1e9}]
}
proc deskew_register_mean {lane} {
  set sum 0.0
  set count 0
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $latencies {
    if {[string match u_core.u_deskew_${lane}.* [get_full_name $pin]]} {
      set sum [expr {$sum + [dict get $corners slow]}]
      incr count
    }
  }
  return [expr {$sum / $count * 1e9}]
}
set towers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    regexp {u_deskew_(\d)} [$inst getName] -> lane
    foreach pin {A_CLK A_BIST_CLK} {
      dict lappend towers $lane "[$inst getName]/$pin"
    }
  }
}
dict for {lane clock_pins} $towers {
  set register_mean [deskew_register_mean $lane]
  set latest [tcl::mathfunc::max {*}[lmap pin $clock_pins {slow_arrival $pin}]]
  puts [format "sram clock lane %s: %.3f ns, deskew registers %.3f ns" $lane $latest $register_mean]
}

# capture spread
# In capture rst_n makes every register a port register, so every register
# arrival must lie within 0.5 ns of their mean.
set arrivals [lmap {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  expr {[dict get $corners slow] * 1e9}
}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "capture spread at slow: %d registers, mean %.3f ns, %+.3f to %+.3f ns" [llength $arrivals] $mean \
  [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]

set report $build_dir/cts_timing.rpt
foreach corner {slow fast} {
  puts [format "%s: worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns
report_design_area
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_checks -path_delay min -scenes slow -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {slew cap fanout} >> $report
