set previous_stage place
source [file join [file dirname [info script]] load_stage.tcl]
source [file join [file dirname [info script]] units.tcl]
source $out_dir/floorplan_record.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report [open $out_dir/place_report.txt w]

# TIMING AT SS
estimate_parasitics -placement
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [expr {[sta::worst_slack -max] / 1000.0}] [expr {[sta::total_negative_slack -max] / 1000.0}]]
report_checks -path_delay max -group_path_count 10 -format end > $out_dir/place_endpoints.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $out_dir/place_worst_path.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place_limits.txt

# UTILIZATION
lassign $fp_core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set sram_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {![is_physical_only $master]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $report [format "cells %d, cell area %.1f um2, utilization %.2f%% (core %.1f um2 less SRAMs %.1f um2)" \
  $cells $cell_area [expr {100.0 * $cell_area / ($core_area - $sram_area)}] $core_area $sram_area]

# REGION DENSITY
# Cells by centre against the row area that each region's box holds.
lassign $fp_die die_x0 die_y0 die_x1 die_y1
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
dict for {region span} $fp_regions {
  lassign $span x0 x1
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set w [overlap $x0 $x1 [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set row_area [expr {$row_area + $w * [$box dy] / double($dbu)}]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$cx >= $x0 && $cx < $x1} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  puts $report [format "region %-10s x %6.1f to %6.1f um, density %.1f%%" $region $x0 $x1 [expr {$row_area > 0 ? 100.0 * $area / $row_area : 0}]]
}

# PORT REGISTERS
# Input port registers belong in the west strip, output port registers in the east.
set strip_x1 [lindex [dict get $fp_regions strip] 1]
set east_x0 [lindex [dict get $fp_regions east] 0]
set in_strip 0
set inputs [port_registers $block]
dict for {name flag} $inputs {
  set box [[$block findInst $name] getBBox]
  if {[$box xMax] / double($dbu) <= $strip_x1 + 1.0} {
    incr in_strip
  }
}
set outputs 0
set in_east 0
foreach bterm [$block getBTerms] {
  if {![string match om_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      if {[[[$iterm getInst] getBBox] xMin] / double($dbu) >= $east_x0 - 1.0} {
        incr in_east
      }
    }
  }
}
puts $report "input port registers in the west strip: $in_strip of [dict size $inputs]"
puts $report "output port drivers in the east region: $in_east of $outputs"

close $report

# CONGESTION
# Clock nets are left out, since they get a tree later. The route's own
# summary of overflow is added to the report from the log.
global_route -allow_congestion -verbose -skip_large_fanout_nets $route_skip_fanout
