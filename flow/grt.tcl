set previous_stage cts
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out_dir/grt_congestion.rpt

# TIMING ON ROUTED ESTIMATES
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -verbose
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so this only confirms it.
check_antennas

write_db $out_dir/grt.odb
