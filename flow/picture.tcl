source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Supply straps would hide the cells, so only the rails are drawn.
set options [list -area $area -resolution 0.15]
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image {*}$options $::env(FLOW_PICTURE)

# CONGESTION MAP
# The router's own run gives the overflow figures. This route of the same DEF
# is only drawn, as a heat map over the placed cells.
if {[info exists ::env(FLOW_CONGESTION_PICTURE)]} {
  set_routing_layers -signal $signal_layers
  global_route -allow_congestion -skip_large_fanout_nets $route_skip_fanout
  gui::set_heatmap Routing rebuild
  lappend options -display_option [list "Heat Maps/Routing Congestion" true]
  save_image {*}$options $::env(FLOW_CONGESTION_PICTURE)
}
exit
