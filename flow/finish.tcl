source flow/settings.tcl

read_db $build_dir/route.odb
set block [ord::get_db_block]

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

# metal fill
# The kit's Activ and GatPoly fill does not finish in useful time on a die
# of this size, so only the metal layers are filled here.
exec -ignorestderr klayout -n sg13g2 -zz -r $kit_scripts/filler.py \
  -rd output_file=$build_dir/final.gds -rd no_activ $unfilled >@ stdout
file delete $unfilled
