set previous_stage grt
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1
check_antennas

write_db $out_dir/route.odb
