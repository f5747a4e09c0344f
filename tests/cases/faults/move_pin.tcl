source flow/settings.tcl
set_thread_count $threads

# The pin keeps its layer and is placed at FAULT_LOCATION (um), where no edge is.
set database $out_dir/eco.odb
read_db $database
set pin $::env(FAULT_PIN)
set bterm [[ord::get_db_block] findBTerm $pin]
if {$bterm eq "NULL"} {
  error "no pin $pin in $database"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
place_pin -pin_name $pin -layer [[$box getTechLayer] getName] -location $::env(FAULT_LOCATION)
write_db $database
