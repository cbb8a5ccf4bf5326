source flow/settings.tcl

set_thread_count $threads

# one mode and one corner a session, since a forwarded clock's latency mixes
# corners when several are loaded
set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(DB)
set kit_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner_libs [dict create \
  slow [list $cell_lib_slow {*}$macro_libs_slow] \
  typ [list $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $kit_lib/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_lib/sg13g2_sram/lib/${macro_master}_typ_1p20V_25C.lib] \
  fast [list $kit_lib/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit_lib/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_lib/sg13g2_sram/lib/${macro_master}_fast_1p32V_m55C.lib]]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $database

set ::clock_tree_built [expr {![string match *place* [file tail $database]]}]
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[string match *route* [file tail $database]] || [string match *eco* [file tail $database]]} {
  error "a routed database needs its SPEF"
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT)
puts [format "%s %s: worst setup %.3f ns, worst hold %.3f ns" $mode $corner \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_tns

# clock gate enables
# A gate sees the clock ahead of its registers, so its enable is reported
# on its own against the flow's aim of +0.3 ns at slow.
source flow/clock_gates.tcl
set clock_gates [clock_gate_cells $cell_lib_slow]
set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [clock_gate_pin $clock_gates $inst enable]
  if {$pin ne {}} {
    lappend enable_pins [sta::find_pin "[$inst getName]/$pin"]
  }
}
set enable_slack [tcl::mathfunc::min {*}[lmap pin $enable_pins {get_property $pin slack_max}]]
puts [format "%s %s: worst setup at %d clock gate enables %.3f ns" $mode $corner [llength $enable_pins] $enable_slack]
report_checks -path_delay max -group_path_count 10 -format end > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 1 >> $report
report_checks -path_delay min -group_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
