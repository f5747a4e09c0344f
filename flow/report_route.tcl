set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "final"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $out_dir/${previous_stage}_report.txt w]

# PARASITICS
# The timer sees the extraction only once it is read back as SPEF. Without
# that, both corners were timed with no wires (runs/hold-correlation.rst).
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/$previous_stage.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/$previous_stage.spef
}

# TIMING
foreach corner {slow fast} {
  puts $report [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
    [expr {[worst_slack -max -scene $corner] / 1000.0}] [expr {[total_negative_slack -max -scene $corner] / 1000.0}] \
    [expr {[worst_slack -min -scene $corner] / 1000.0}] [expr {[total_negative_slack -min -scene $corner] / 1000.0}]]
}
report_checks -path_delay max -group_path_count 20 -format end > $out_dir/${previous_stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -format end > $out_dir/${previous_stage}_hold.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 >> $out_dir/${previous_stage}_setup.txt
report_checks -path_delay min -fields {fanout cap slew} -digits 3 >> $out_dir/${previous_stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/${previous_stage}_limits.txt

# AREA
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set sram_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
  } elseif {![is_physical_only $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cells
  }
}
puts $report [format "cells %d, cell area %.1f um2, utilization %.2f%% (core %.1f um2 less SRAMs %.1f um2)" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $sram_area)}] $core_area $sram_area]
close $report
