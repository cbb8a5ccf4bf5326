source flow/settings.tcl
source flow/eco_ports.tcl

set_thread_count $threads

read_db $build_dir/eco.odb
set block [ord::get_db_block]

# nets split in extraction
# The extractor left three loads of a routed net without a resistor path to
# its driver, although the wires touch (net17906 of run r15). Such nets lose
# their wires and are routed again, and the make recipe extracts the result
# once more and stops on any net still split.
set split_nets [split [string trim [exec cat $::env(SPLIT_NETS)]]]
puts "finish: [llength $split_nets] nets split in extraction: $split_nets"
if {$split_nets ne {}} {
  source flow/corners.tcl
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  source $platform/setRC.tcl
  set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
  set ports [eco_ports_hold $block]
  global_route -start_incremental
  foreach name $split_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/finish_drc.rpt -droute_end_iter 40 -verbose 1
  set violations [check_antennas -report_file $build_dir/finish_antenna.rpt]
  if {$violations > 0} {
    error "$violations antenna violations after routing the split nets again"
  }
  eco_ports_release $ports
}

# names and supplies
# A Verilog reader refuses a net and a cell of one name, which insert_buffer
# gives the tree stage's delay cells and gate drivers, so such nets take a
# suffix. Those cells carry dont_touch, which global_connect skips, so their
# supply pins are tied here; the rails already join them.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $supplies [$iterm getSigType]]
    }
  }
  $inst setDoNotTouch $held
}

# The ports keep the shapes that the 1.0 finish drew past the pads.
write_db $build_dir/final.tmp.odb
file rename -force $build_dir/final.tmp.odb $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# kit layout tools
set klayout_tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
set kit_scripts $klayout_tech/tech/scripts
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $klayout_tech

# seal ring around the whole die
set seal $build_dir/sealring.gds
exec -ignorestderr klayout -n sg13g2 -zz -r $kit_scripts/sealring.py \
  -rd width=$die_side -rd height=$die_side -rd output=$seal >@ stdout

# stream out
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set core_right [expr {$core_x + $core_side}]
set core_top [expr {$core_y + $core_side}]
set monitor [lmap value [list [expr {$core_right - $monitor_side}] [expr {$core_top - $monitor_side}] $core_right $core_top] {
  format %.3f $value
}]
set gds_files [list \
  $kit/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit/sg13g2_io/gds/sg13g2_io.gds \
  $kit/sg13g2_sram/gds/$macro_master.gds]
set unfilled $build_dir/final_unfilled.gds
exec -ignorestderr klayout -zz -r flow/finish_gds.py \
  -rd design=$design \
  -rd tech_file=$platform/sg13g2.lyt \
  -rd map_file=$platform/sg13g2.map \
  -rd lef_files=[join [concat [list $tech_lef] $cell_lefs]] \
  -rd def_file=$build_dir/final.def \
  -rd gds_files=[join $gds_files] \
  -rd seal_file=$seal \
  -rd monitor=$monitor \
  -rd output=$unfilled >@ stdout

# Activ and GatPoly fill
# The kit's Activ and GatPoly fill does not finish in useful time on a die
# of this size, so an own fill on the kit's filler rules takes its place.
set front_end_filled $build_dir/final_front_end.gds
exec -ignorestderr klayout -zz -r flow/fill_front_end.py \
  -rd input_file=$unfilled -rd output_file=$front_end_filled >@ stdout

# metal fill
# The kit's metal fill finds too little room between the rails of the row
# filler cells (Metal1) and between the pin vias over the core (Metal2), and
# both stay below 25% there (M1Fil.h, M2Fil.h). An own fill of Metal1 to
# Metal5 goes first, and the kit's fill takes what is left and TopMetal1
# and TopMetal2.
set metal_filled $build_dir/final_metal.gds
exec -ignorestderr klayout -zz -r flow/fill_metal.py \
  -rd input_file=$front_end_filled -rd output_file=$metal_filled >@ stdout
exec -ignorestderr klayout -n sg13g2 -zz -r $kit_scripts/filler.py \
  -rd output_file=$build_dir/final.gds -rd no_activ $metal_filled >@ stdout
file delete $unfilled $front_end_filled $metal_filled
