source flow/setup.tcl

read_db $build_dir/place.odb
set_routing_layers -signal [join $routing_layers -]
global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt
report_wire_length -net * -global_route -summary
