set previous_stage scan_stitch
source [file join [file dirname [info script]] load_stage.tcl]

# SPARE AND REVISION CELLS
# A variant that sets spare_tile gets its spare groups here, after the chains are stitched, so
# that no spare flop joins a chain, and its revision cells are paired.
if {[info exists spare_tile]} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# DESIGN REPAIR
# Slew, load and fanout first, which also builds the scan enable tree.
estimate_parasitics -placement
repair_design
detailed_placement

# Spare cells keep the sites that legalisation gave them. Left free, the port hold chains
# pushed a group of the input strip 12 um out of its tile at the tree stage.
if {[info exists spare_tile]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

write_db $out_dir/place.odb
write_def $out_dir/placed.def
