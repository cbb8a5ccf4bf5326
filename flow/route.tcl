source flow/settings.tcl

set_thread_count $threads

# slow and fast corners
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
read_liberty -corner slow $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty -corner slow $lib
}
read_liberty -corner fast $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
read_liberty -corner fast $kit_lib/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib

read_db $build_dir/cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $platform/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $routing_layers -]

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
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas

# filler
# Plain filler only, since the decap cells break M1.b next to some neighbours.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 40 -verbose 1
check_antennas -report_file $build_dir/route_antenna.rpt

write_db $build_dir/route.tmp.odb
file rename -force $build_dir/route.tmp.odb $build_dir/route.odb

# extracted timing
# Each bond pin lies exactly on its pad's pin shape, which stops the
# extractor (ODB-0420), so the pins leave this session once the database is
# written. The port nets then carry no parasitics.
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef -corner slow $build_dir/route.spef
read_spef -corner fast $build_dir/route.spef

set report $build_dir/route_timing.rpt
foreach corner {slow fast} {
  puts [format "extracted, %s: worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
report_tns
report_checks -path_delay max -scenes slow -group_path_count 5 -format end > $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $report
report_checks -path_delay max -scenes slow -group_path_count 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 1 >> $report
report_wire_length -net * -detailed_route -summary
