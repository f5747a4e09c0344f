source flow/settings.tcl
set_thread_count $threads

# The first spare NAND2 drives the first inverter of its group, whose input leaves the tie.
set stage [expr {[info exists ::env(FAULT_STAGE)] ? $::env(FAULT_STAGE) : "eco"}]
set database $out_dir/$stage.odb
read_db $database
set block [ord::get_db_block]
# After a metal-only change, only groups whose two cells are still free are taken.
set used {}
if {[info exists ::env(FLOW_SPARES_USED)] && $::env(FLOW_SPARES_USED) ne ""} {
  set stream [open $::env(FLOW_SPARES_USED)]
  set used [split [string trim [read $stream]] "\n"]
  close $stream
}
set names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(spare_\d+_\d+)_nand2_0$} $name -> group] && $name ni $used && "${group}_inv_0" ni $used} {
    lappend names $name
  }
}
set names [lsort -dictionary $names]
if {![llength $names]} {
  error "no spare NAND2 in $database"
}
set nand [$block findInst [lindex $names 0]]
set prefix [string range [$nand getName] 0 end-8]
set inverter [$block findInst ${prefix}_inv_0]
if {$inverter eq "NULL"} {
  error "no ${prefix}_inv_0 in $database"
}

# Both cells and the tie net are dont_touch, which refuses new connections, so it is
# lifted for the edit only.
set tie_net [$block findNet ${prefix}_tie_lo]
set held [list $nand $inverter]
if {$tie_net ne "NULL"} {
  lappend held $tie_net
}
foreach object $held {
  $object setDoNotTouch 0
}
set net [odb::dbNet_create $block ${prefix}_nand2_0_used]
[$nand findITerm Y] connect $net
[$inverter findITerm A] connect $net
foreach object $held {
  $object setDoNotTouch 1
}
puts "fault: [$nand getName]/Y drives [$inverter getName]/A"
write_db $database
