set options [dict create -revision yapok_fe -out "" -remove_ports ""]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "reference.tcl: unknown option $name" }
  dict set options $name $value
}
set revision [dict get $options -revision]
if {$revision ni {yapok_fe yapok_fe_crc}} { error "reference.tcl: no revision $revision" }
set out [dict get $options -out]
if {$out eq ""} { error "reference.tcl: -out is needed" }
set tools_dir [file normalize [file join [file dirname [info script]] ..]]
set root [file dirname $tools_dir]

source [file join $tools_dir sources.tcl]
foreach lib [concat [std_libs] [macro_libs]] { read_liberty $lib }

set files [rtl_files $root $revision]
if {$revision eq "yapok_fe_crc"} {
  read_rtl -top yapok_fe -define YAPOK_FE_CRC=1 {*}$files
} else {
  read_rtl -top yapok_fe {*}$files
}

# Outputs that the layout rewires, such as the scan chain ends, are left out of the comparison.
set removed [dict get $options -remove_ports]
if {[llength $removed]} { remove_ports $removed }

file mkdir [file dirname $out]
write_reference -findings $out.found $out
