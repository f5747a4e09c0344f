source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $out_dir/$previous_stage.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
