source flow/settings.tcl
read_db $build_dir/final.odb

# boxes of the cells around the ECO's new cells, for flow/image_eco.py
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set new {}
set file [open $build_dir/eco_patch_cells.txt]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new $name 1
}
close $file

set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
dict for {name flag} $new {
  set box [[$block findInst $name] getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
}
set margin [expr {20 * $dbu}]
set x_min [expr {$x_min - $margin}]
set y_min [expr {$y_min - $margin}]
set x_max [expr {$x_max + $margin}]
set y_max [expr {$y_max + $margin}]

set out [open $::env(BOXES) w]
puts $out "area $x_min $y_min $x_max $y_max $dbu"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $x_min || [$box xMin] > $x_max || [$box yMax] < $y_min || [$box yMin] > $y_max} {
    continue
  }
  set master [$inst getMaster]
  if {[dict exists $new [$inst getName]]} {
    set kind new
  } elseif {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]]} {
    set kind fill
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
