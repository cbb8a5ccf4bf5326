source flow/settings.tcl

set_thread_count $threads

source flow/corners.tcl

read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set sdc $::env(SDC)
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $routing_layers -]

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

report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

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
global_connect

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
