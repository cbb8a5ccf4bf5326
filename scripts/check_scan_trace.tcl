source flow/settings.tcl
source flow/clock_gates.tcl
source flow/scan.tcl

read_lef $tech_lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $cell_lib_slow
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
set clock_gates [clock_gate_cells $cell_lib_slow]

set expected_file [expr {[info exists ::env(EXPECTED)] ? $::env(EXPECTED) : "tests/cases/scan_trace_expected.txt"}]
set file [open $expected_file]
set expected [dict create]
foreach line [split [read $file] \n] {
  if {[llength $line] == 3} {
    dict set expected [lindex $line 0] [lrange $line 1 2]
  }
}
close $file

set failures 0
proc failure {message} {
  global failures
  puts "SCAN_TRACE FAIL $message"
  incr failures
}

# group and domain of every flop
set flops 0
foreach inst [$block getInsts] {
  if {![dict exists $scan_swap [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  set name [scan_plain [$inst getName]]
  set traced [scan_clock_domain [$inst findITerm CLK]]
  if {$traced eq {}} {
    set traced {- -}
  }
  puts "TRACE $name $traced"
  if {![dict exists $expected $name]} {
    failure "$name is not in $expected_file"
  } elseif {$traced ne [dict get $expected $name]} {
    failure "$name traced to $traced, expected [dict get $expected $name]"
  }
  dict unset expected $name
}
foreach name [dict keys $expected] {
  failure "$name is not in the netlist"
}

# scan swap
set scan_enable [odb::dbNet_create $block scan_shift_enable]
set shift_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_shift_gate]
[$shift_gate findITerm A] connect [[$block findBTerm test_mode] getNet]
[$shift_gate findITerm B] connect [[$block findBTerm scan_en] getNet]
[$shift_gate findITerm X] connect $scan_enable
if {[catch {scan_swap $block $scan_swap $scan_exclude $scan_enable} result]} {
  failure "scan swap: $result"
} elseif {[lindex $result 0] != $flops} {
  failure "scan swap: [lindex $result 0] of $flops flops swapped"
}

if {$failures > 0} {
  exit 1
}
puts "SCAN_TRACE PASS"
