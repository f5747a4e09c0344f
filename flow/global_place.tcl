set previous_stage scan_swap
source [file join [file dirname [info script]] load_stage.tcl]

# FIRST GLOBAL PLACEMENT
# Scan inputs are still open here, and the chains are stitched from these places.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target \
  -density $place_density

write_db $out_dir/global_place.odb
