set previous_stage route
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# Written before any extraction, which drops the router's patches.
set block [ord::get_db_block]
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[is_physical_only $cell]} {
      lappend physical [$cell getName]
    }
  }
}
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $physical $out_dir/final.v
