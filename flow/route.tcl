source flow/settings.tcl

set_thread_count $threads

source flow/corners.tcl

read_db $build_dir/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]

# With both corners loaded, out_clk's latency mixes them, so the symbol port
# is left out of this session's figures and judged with one corner loaded.
set_false_path -to [get_ports {out_data* out_valid}]

# sram antenna diodes
# The sram abstract has no antenna areas, so check_antennas cannot see a long
# wire on a macro input or on a gate that a macro output drives. Every such
# pin gets a diode beside it.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set protected 0
foreach macro [$block getInsts] {
  if {[[$macro getMaster] getName] ne $macro_master} {
    continue
  }
  set pins {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          lappend pins $load
        }
      }
    }
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set diode [odb::dbInst_create $block $diode_master sram_diode_$protected]
    [$diode findITerm A] connect [$pin getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr protected
  }
}
puts "sram antenna diodes: $protected"
global_connect
detailed_placement
check_placement -verbose

# global route
# Metal2 crowds at the pins and slows the detailed router, so it keeps the
# most spare capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -verbose -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
foreach corner {slow fast} {
  puts [format "global route, %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}

# antennas
# A margin of 30% leaves room for the detailed router's detours; with 10% the
# first routed run kept ten nets over the ratio. The tree stage holds the pad
# clock net with dont_touch, and a diode on it stopped the repair (run r13),
# so the flag is lifted while diodes go in.
proc repair_antenna_nets {} {
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend held $net
      $net setDoNotTouch 0
    }
  }
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  foreach net $held {
    $net setDoNotTouch 1
  }
}
repair_antenna_nets
check_antennas

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 40 -verbose 1
write_db $build_dir/route_first.odb

# Nets still over the antenna ratio after detailed routing get diodes and are
# routed again, at most twice.
for {set round 1} {$round <= 2} {incr round} {
  set violations [check_antennas -report_file $build_dir/route_antenna_$round.rpt]
  puts "antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antenna_nets
  detailed_placement
  check_placement
  detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 40 -verbose 1
}
check_antennas -report_file $build_dir/route_antenna.rpt

# filler
# Plain filler only, since the decap cells break M1.b next to some
# neighbours. It goes in after routing, so that antenna diodes still find
# room.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

write_db $build_dir/route.tmp.odb
file rename -force $build_dir/route.tmp.odb $build_dir/route.odb
report_wire_length -net * -detailed_route -summary
