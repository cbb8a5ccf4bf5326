source flow/settings.tcl

set_thread_count $threads

read_db $build_dir/clock_slew.odb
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

  # wires drawn again in one piece a track
  # The extractor orders a net's wires before it builds resistors, and on
  # spare_tie_48_net (run r25) it left the tie cell's stub apart where three
  # Metal2 segments and two vias meet, although the router drew the same
  # route twice. The same geometry with the segments of each track joined
  # into one is ordered whole, so the rerouted nets are written that way.
  write_def $build_dir/finish_route.def
  set listing [exec -ignorestderr python3 flow/merge_wires.py $build_dir/finish_route.def {*}$split_nets]
  file delete $build_dir/finish_route.def
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set wire NULL
  foreach line [split $listing \n] {
    lassign $line kind layer x y a b c d
    if {$kind eq "net"} {
      if {$wire ne "NULL"} {
        $encoder end
      }
      set net [$block findNet $layer]
      odb::dbWire_destroy [$net getWire]
      set wire [odb::dbWire_create $net]
      $encoder begin $wire
      continue
    }
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    switch $kind {
      seg { $encoder addPoint $a $b }
      via { $encoder addTechVia [$tech findVia $a] }
      rect { $encoder addRect $a $b $c $d }
      default { error "merge_wires: unknown item $line" }
    }
  }
  if {$wire ne "NULL"} {
    $encoder end
  }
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

# ports
# Each port is drawn past its pad's outer edge by its own depth, toward the
# bond pad, since a port lying wholly inside the pad's pin shape stops the
# extractor (ODB-0420). Drawn so at the floorplan, it made placement repair
# crash (RSZ-2008).
set die_center [expr {[[$block getDieArea] xMax] / 2}]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set boxes [lmap box [$pin getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set status [$pin getPlacementStatus]
    odb::dbBPin_destroy $pin
    set drawn [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      set width [expr {$x1 - $x0}]
      set depth [expr {$y1 - $y0}]
      if {$width > $depth} {
        if {$y0 > $die_center} {
          incr y1 $depth
        } else {
          incr y0 -$depth
        }
      } elseif {$x0 > $die_center} {
        incr x1 $width
      } else {
        incr x0 -$width
      }
      odb::dbBox_create $drawn $layer $x0 $y0 $x1 $y1
    }
    $drawn setPlacementStatus $status
  }
}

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
