source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set_thread_count $threads

set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set corner $::env(FLOW_HANDOFF_CORNER)
set mode [expr {[info exists ::env(FLOW_HANDOFF_MODE)] ? $::env(FLOW_HANDOFF_MODE) : "func"}]
set handoff_dir [expr {[info exists ::env(FLOW_HANDOFF)] && $::env(FLOW_HANDOFF) ne "" \
  ? $::env(FLOW_HANDOFF) : "$out_dir/handoff"}]
file mkdir $handoff_dir

# ONE CORNER AND MODE
# Each view is written in a session of its own with only that corner and mode
# loaded. With both corners loaded, the fast view took the slow corner's
# clock-to-output, which hides hold misses at the top.
switch -- $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "FLOW_HANDOFF_CORNER must be slow or fast, not '$corner'" }
}
# The mode's file beside the functional one, of the same grade: yapok_fe.shift.sdc beside
# yapok_fe.func.sdc, yapok_fe.shift_1ghz.sdc beside yapok_fe.func_1ghz.sdc.
if {![regsub {\.func(_[A-Za-z0-9]+)?\.sdc$} [file tail $sdc_func] ".$mode\\1.sdc" mode_name]} {
  error "$sdc_func is no functional mode file (NAME.func.sdc or NAME.func_GRADE.sdc)"
}
set mode_sdc [file join [file dirname $sdc_func] $mode_name]
if {![file isfile $mode_sdc]} {
  error "no constraints for mode '$mode' at $mode_sdc"
}
define_corners $corner
foreach lib $libs {
  read_liberty -corner $corner $lib
}
set database $out_dir/$stage.odb
if {![file isfile $database] || [file size $database] == 0} {
  error "no database at $database"
}
read_db $database

# MODEL CONSTRAINTS
# The mode files drive every input with a BUFx2, clock ports included
# (set_driving_cell on all_inputs in yapok_fe.common.sdc). A driver on a clock
# port can be counted into every arc of the model, and the top then adds its
# own clock driver again. The SDC files are copied with set_driving_cell
# limited to all_inputs -no_clocks, and data inputs keep the buffer. Any
# other set_driving_cell line stops the run, because it may name a clock port.
set sdc_dir [file join [file dirname $handoff_dir] handoff_sdc $mode.$corner]
file delete -force $sdc_dir
file mkdir $sdc_dir
set rewritten 0
foreach source_sdc [glob [file dirname $mode_sdc]/*.sdc] {
  set stream [open $source_sdc]
  set lines [split [read $stream] "\n"]
  close $stream
  set copy {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {![regsub {\[all_inputs\]\s*$} $line {[all_inputs -no_clocks]} line]} {
        error "$source_sdc: set_driving_cell on ports other than \[all_inputs\]: $line"
      }
      incr rewritten
    }
    lappend copy $line
  }
  set stream [open $sdc_dir/[file tail $source_sdc] w]
  puts -nonewline $stream [join $copy "\n"]
  close $stream
}
puts "handoff: $rewritten set_driving_cell lines limited to data inputs in $sdc_dir"
set ::clock_tree_built 1
read_sdc $sdc_dir/[file tail $mode_sdc]

# The mode files place port budgets with procedures of the sign-off setup, so
# the integration team also gets the resolved constraints of each corner.
set resolved_sdc $handoff_dir/$design.$mode.$corner.sdc
write_sdc -no_timestamp $resolved_sdc

# PARASITICS
# The extraction rules hold one model, so both corners take the same
# extraction, as in the routed reports. The functional session of a corner
# extracts and writes its SPEF, and the other modes of that corner read it
# back, so every view of one corner rests on the same wires.
set spef $handoff_dir/$design.$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
} elseif {![file isfile $spef] || [file size $spef] == 0} {
  error "no $spef, which the functional session of the $corner corner writes"
}
read_spef -corner $corner $spef

# TIMING VIEW
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set liberty $handoff_dir/$design.$mode.$corner.lib
write_timing_model -corner $corner -library_name ${design}_${mode}_$corner -cell_name $top $liberty
foreach view [list $spef $liberty $resolved_sdc] {
  if {![file isfile $view] || [file size $view] == 0} {
    error "$view is missing or empty"
  }
}
puts "handoff: $mode views of the $corner corner in $handoff_dir"
