source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set database $out_dir/$stage.odb
if {![file isfile $database] || [file size $database] == 0} {
  error "no database at $database"
}
read_db $database

# ABSTRACT
# Each layer in use is blocked over the whole die. The block's power mesh
# takes M8 and M9, so the top has no route across the block.
set handoff_dir [expr {[info exists ::env(FLOW_HANDOFF)] && $::env(FLOW_HANDOFF) ne "" \
  ? $::env(FLOW_HANDOFF) : "$out_dir/handoff"}]
file mkdir $handoff_dir
set lef $handoff_dir/$design.lef
write_abstract_lef -bloat_occupied_layers $lef
if {![file isfile $lef] || [file size $lef] == 0} {
  error "$lef is missing or empty"
}
