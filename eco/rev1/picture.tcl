source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# The nets that the change routed again and the spare cells that it used, highlighted over
# the placed cells, with every other wire hidden.
set stream [open $::env(FLOW_PICTURE_NETS)]
set nets [split [string trim [read $stream]] "\n"]
close $stream
set stream [open $::env(FLOW_PICTURE_CELLS)]
set cells [split [string trim [read $stream]] "\n"]
close $stream
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "picture: no net $name in $::env(FLOW_PICTURE_DEF)"
  }
  gui::highlight_net $name 0
}
foreach name $cells {
  gui::highlight_inst $name 1
}
set options [list -area $area -resolution 0.15]
foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
save_image {*}$options $::env(FLOW_PICTURE)
exit
