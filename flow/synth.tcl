yosys -import
source flow/settings.tcl

set rtl_files $::env(RTL_FILES)
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

read_liberty -lib $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty -lib $lib
}
read_slang {*}$rtl_files --top $design --keep-hierarchy --ignore-assertions
hierarchy -check -top $design

# The fsm pass recodes state registers one-hot under new names, which leaves
# the netlist's registers unmatched against the RTL's, so it is left out.
synth -top $design -noabc -booth -nofsm -run :check
check -assert

# clock gates
# Every register with an enable, in groups of at least eight, takes its clock
# from an slgcp_1 whose enable replaces the hold multiplexer. Its test enable
# is tied low here and joined to the scan shift enable by the scan stage.
yosys setattr -mod -set lf_no_clock_gate 1 {*}[lmap unit $ungated_units {string cat $unit \$*}]
clockgate -pos {*}$clock_gate_pins -tie_lo [lindex $clock_gate_test_pin 0] \
  -min_net_size $clock_gate_min_flops A:lf_no_clock_gate %n
yosys rename -enumerate -pattern clock_gate_% t:[lindex $clock_gate_pins 0]

# flops are named after their register bits so that the constraints, the
# scan stitching and the timing reports can be read against the RTL
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}
dfflibmap -liberty $cell_lib_slow {*}$dont_use_args
opt

set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load $abc_load"
close $constraints
abc -script $abc_script -constr $build_dir/abc.constr -D $abc_period_ps \
  -liberty $cell_lib_slow {*}$dont_use_args
opt_clean
setundef -zero
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
opt_clean -purge

check -assert -mapped

# cells per unit, counted before flattening
# The buffers that abc puts in are removed at the floorplan, so they are
# counted apart.
set stat [tee -q -s result.string stat -liberty $cell_lib_slow]
set instances {}
set cells {}
set buffers {}
set area {}
foreach block [lrange [split [string map {"\n=== " "\x01"} $stat] "\x01"] 1 end] {
  regexp {^(\S+)} $block -> module
  if {$module eq "design"} {
    continue
  }
  set unit [lindex [split $module "\$"] 0]
  dict incr instances $unit
  dict incr cells $unit 0
  dict incr buffers $unit 0
  if {![dict exists $area $unit]} {
    dict set area $unit 0.0
  }
  foreach {-> count cell_area type} [regexp -all -line -inline {^\s+(\d+)\s+(\S+)\s+((?:sg13g2|RM_IHPSG13)_\w+)$} $block] {
    dict incr cells $unit $count
    if {[string match sg13g2_buf_* $type]} {
      dict incr buffers $unit $count
    }
    if {[string is double -strict $cell_area]} {
      dict set area $unit [expr {[dict get $area $unit] + $cell_area}]
    }
  }
}
set report [open $build_dir/synth_cells.txt w]
puts $report [format "%-20s %9s %9s %9s %12s" unit instances cells buffers area_um2]
foreach unit [lsort [dict keys $instances]] {
  puts $report [format "%-20s %9d %9d %9d %12.0f" $unit [dict get $instances $unit] [dict get $cells $unit] \
    [dict get $buffers $unit] [dict get $area $unit]]
}
set total_cells [tcl::mathop::+ {*}[dict values $cells]]
set total_buffers [tcl::mathop::+ {*}[dict values $buffers]]
set total_area [tcl::mathop::+ {*}[dict values $area]]
puts $report [format "%-20s %9s %9d %9d %12.0f" total "" $total_cells $total_buffers $total_area]
close $report

flatten
opt_clean -purge
splitnets

# bus register bits become name_reg[i] instead of name[i]_reg
yosys cd $design
foreach cell [split [tee -q -s result.string select -list {t:sg13g2_*df*} {t:sg13g2_dl*}] "\n"] {
  set name [lindex [split $cell /] end]
  if {[regexp {^(.*?)((?:\[\d+\])+)_reg$} $name -> register bits]} {
    yosys rename $name ${register}_reg$bits
  }
}
yosys cd ..
check -assert -mapped
tee -q -o $build_dir/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.tmp.v
file rename -force $build_dir/synth.tmp.v $build_dir/synth.v
