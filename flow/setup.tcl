source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}

# NETLIST AND CONSTRAINTS
read_verilog $netlist
link_design $top
read_sdc $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
