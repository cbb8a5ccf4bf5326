source flow/settings.tcl

set_thread_count $threads

# Each mode gets a session of its own, with both corners loaded so that hold
# repair at fast keeps setup at slow. Func comes last and has the final word.
set mode $::env(MODE)
source flow/corners.tcl
read_db $::env(IN)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_routing_layers -]
estimate_parasitics -placement

# With both corners loaded, out_clk's latency mixes them, so the symbol port
# is left out of the functional sessions and judged with one corner loaded.
if {$mode in {func mbist}} {
  set_false_path -to [get_ports {out_data* out_valid}]
}

foreach bterm [$block getBTerms] {
  [$bterm getNet] setDoNotTouch 1
}
proc report_slack {label} {
  foreach corner {slow fast} {
    puts [format "%s %s, %s: worst setup %.3f ns, worst hold %.3f ns" $::mode $label $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
report_slack before

# slew and load, setup, then hold
# Routed wires run longer than the placement estimate and sign-off reads
# about 12% more capacitance at slow: with no margins run r08 kept 204 slew
# and two load misses on long data nets, and lost 0.46 ns of setup on the
# combiner between the flow's estimate and sign-off.
repair_design -slew_margin 30 -cap_margin 25
repair_timing -setup -setup_margin 0.4 -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
  -max_iterations $repair_iterations
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_slack after

write_db $::env(OUT)
