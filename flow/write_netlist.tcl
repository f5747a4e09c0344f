set previous_stage $::env(FLOW_NETLIST_STAGE)
source [file join [file dirname [info script]] load_stage.tcl]

# Tap, fill and decap cells carry no logic, and the equivalence check has no model for them.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {TAPCELL*} [$master getName]] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      lappend physical_only $master
    }
  }
}
write_verilog -remove_cells $physical_only $out_dir/$previous_stage.v
