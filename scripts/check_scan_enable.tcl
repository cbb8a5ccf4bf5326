source flow/settings.tcl

set_thread_count $threads

# Every test enable that the scan enable net drives (the SCE pin of each scan
# flip-flop and clock gate) and the enable of each group gate must be the end
# of a timed path from scan_en, or the change of scan_en goes unchecked.
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
  read_liberty $lib
}
read_db $::env(DB)

set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/capture.sdc"}]
set ::clock_tree_built [expr {![string match *place* [file tail $::env(DB)]]}]
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set failures 0
proc failure {message} {
  global failures
  puts "SCAN_ENABLE FAIL $message"
  incr failures
}

# test enables on the scan enable net
# spare flip-flops have theirs on tie cells
set sce_pins {}
set tied 0
foreach pin [get_pins -hierarchical */SCE] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    failure "[get_full_name $pin] is unconnected"
    continue
  }
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && [string match *tie* [get_property [get_cells -of_objects $driver] ref_name]]} {
    incr tied
    continue
  }
  lappend sce_pins $pin
}
if {[llength $sce_pins] < 1000} {
  failure "only [llength $sce_pins] scan enable pins found"
}

# timed from scan_en
# An SCE pin is driven by the scan enable tree alone, and test_mode is held,
# so a finite slack there can only come from scan_en. The group gate enables
# also see the stagger counter, so their paths are looked up from scan_en.
set worst_setup 1e30
set worst_hold 1e30
set missed 0
proc missing {message} {
  global missed
  incr missed
  if {$missed <= 10} {
    failure $message
  }
}
foreach pin $sce_pins {
  foreach delay {max min} {
    set slack [get_property $pin slack_$delay]
    if {$slack eq "" || abs($slack) > 1e6} {
      missing "no $delay path from scan_en to [get_full_name $pin]"
    } elseif {$delay eq "max"} {
      set worst_setup [expr {min($worst_setup, $slack)}]
    } else {
      set worst_hold [expr {min($worst_hold, $slack)}]
    }
  }
}
foreach group {0 1 2 3} {
  set pin [get_pins u_core.u_clock_reset.u_gate_${group}.u_cell/GATE]
  foreach delay {max min} {
    set path [lindex [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay $delay] 0]
    if {$path eq ""} {
      missing "no $delay path from scan_en to [get_full_name $pin]"
    } elseif {$delay eq "max"} {
      set worst_setup [expr {min($worst_setup, [sta::time_sta_ui [$path slack]])}]
    } else {
      set worst_hold [expr {min($worst_hold, [sta::time_sta_ui [$path slack]])}]
    }
  }
}
if {$missed > 10} {
  failure "[expr {$missed - 10}] more pins without a path from scan_en"
}

set figures [lmap slack [list $worst_setup $worst_hold] {expr {$slack < 1e29 ? [format "%.3f ns" $slack] : "none"}}]
puts [format "scan enable: %d test enables and 4 group gate enables, %d tied, worst setup %s, worst hold %s (%s)" \
  [llength $sce_pins] $tied {*}$figures $sdc]
if {$failures > 0} {
  puts "SCAN_ENABLE FAIL $failures"
  exit 1
}
puts "SCAN_ENABLE PASS"
exit 0
