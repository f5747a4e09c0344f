# FAILING PATHS BY CLASS
# The worst setup path to each endpoint under FLOW_PATHS_SLACK (ns, default 0) at the slow
# corner, from the stage's database with its extraction read back (the stage's SPEF, else
# one is extracted here), grouped by unit and cause. For each path: slack, logic depth
# (cells after the launching register), wire share (net delay over the data path) and the
# threshold mix of its cells. Written to STAGE_paths.txt in the stage's folder.
set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]

set slack_limit [expr {[info exists ::env(FLOW_PATHS_SLACK)] ? $::env(FLOW_PATHS_SLACK) : 0.0}]
set path_limit  [expr {[info exists ::env(FLOW_PATHS_COUNT)] ? $::env(FLOW_PATHS_COUNT) : 5000}]

set spef $out_dir/$previous_stage.spef
if {![file isfile $spef] || [file size $spef] == 0} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The class of a path, from its start and end. Ports first, then the unit of the end.
proc path_class {start end} {
  set end_port [expr {[string first / $end] < 0}]
  set start_port [expr {[string first / $start] < 0}]
  if {$end_port} {
    if {[string match om_* $end]} { return "egress port out (om_ cells)" }
    if {[string match im_* $end]} { return "credit port out (im_credit)" }
    return "other port out ($end)"
  }
  if {$start_port} {
    if {[string match im_* $start]} { return "ingress port in (im_ cells)" }
    if {[string match om_* $start]} { return "credit port in (om_credit)" }
    return "other port in ($start)"
  }
  if {[string match *u_macro* $start] || [string match *u_sram* $start]} {
    return "SRAM read data to the channel and crossbar"
  }
  if {[string match *u_tx.* $end] || [string match *u_xbar.* $end]} {
    return "crossbar to the egress registers"
  }
  if {[string match u_arb.* $end]} { return "arbiter grant and accept" }
  if {[string match *u_rx.* $end]} {
    if {[regexp {u_rx\.(enq_valid|ev_enqueue|ev_error|ev_cause)} $end]} {
      return "CRC check into the enqueue decision"
    }
    return "receiver (other)"
  }
  if {[string match u_regs.* $end]} { return "register counters and file" }
  if {[string match *u_qm.* $end]} { return "queue manager" }
  if {[string match *u_buf.* $end]} { return "SRAM inputs" }
  regexp {^([^.]+(\.[^.]+)?)\.} $end -> unit
  return "other ($unit)"
}

set ends [find_timing_paths -path_delay max -group_path_count $path_limit -endpoint_path_count 1 \
  -slack_max [expr {$slack_limit * 1000}] -scene slow]
set rows {}
set classes [dict create]
foreach path_end $ends {
  set slack [expr {[get_property $path_end slack] / 1000.0}]
  set end_pin [get_property $path_end endpoint]
  set start_pin [get_property $path_end startpoint]
  set end [get_full_name $end_pin]
  set start [get_full_name $start_pin]
  set points [get_property $path_end points]
  set first [get_property [lindex $points 0] arrival]
  set last [get_property [lindex $points end] arrival]
  set previous $first
  set cell_delay 0.0
  set net_delay 0.0
  set depth 0
  set vt [dict create R 0 L 0 SL 0]
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {$index > 0} {
      if {[get_property $pin direction] eq "output"} {
        set cell_delay [expr {$cell_delay + $step}]
        set name [get_full_name $pin]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        set cell [get_cells -quiet $inst]
        if {$cell ne ""} {
          incr depth
          if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> flavour]} {
            dict incr vt $flavour
          }
        }
      } else {
        set net_delay [expr {$net_delay + $step}]
      }
    }
    incr index
  }
  set data [expr {$last - $first}]
  set wire_pct [expr {$data > 0 ? 100.0 * $net_delay / $data : 0.0}]
  set class [path_class $start $end]
  lappend rows [list $class $slack $depth $wire_pct [dict get $vt R] [dict get $vt L] [dict get $vt SL] $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [dict create count 0 worst 1e9 tns 0.0 depth 0 wire 0.0 R 0 L 0 SL 0]
  }
  set entry [dict get $classes $class]
  dict incr entry count
  dict set entry worst [expr {min([dict get $entry worst], $slack)}]
  dict set entry tns [expr {[dict get $entry tns] + min($slack, 0.0)}]
  dict incr entry depth $depth
  dict set entry wire [expr {[dict get $entry wire] + $wire_pct}]
  foreach flavour {R L SL} { dict incr entry $flavour [dict get $vt $flavour] }
  dict set classes $class $entry
}

set report [open $out_dir/${previous_stage}_paths.txt w]
puts $report "report_paths: [llength $ends] endpoints with setup slack under $slack_limit ns at the slow corner, stage $previous_stage"
puts $report ""
puts $report [format "%-44s %6s %8s %8s %6s %6s %16s" class ends "worst_ns" "tns_ns" depth wire% "cells R/L/SL %"]
foreach class [lsort [dict keys $classes]] {
  set entry [dict get $classes $class]
  set count [dict get $entry count]
  set cells [expr {max(1, [dict get $entry R] + [dict get $entry L] + [dict get $entry SL])}]
  puts $report [format "%-44s %6d %8.3f %8.3f %6.1f %6.1f %16s" $class $count [dict get $entry worst] \
    [dict get $entry tns] [expr {double([dict get $entry depth]) / $count}] [expr {[dict get $entry wire] / $count}] \
    [format "%.0f/%.0f/%.0f" [expr {100.0 * [dict get $entry R] / $cells}] [expr {100.0 * [dict get $entry L] / $cells}] \
      [expr {100.0 * [dict get $entry SL] / $cells}]]]
}
puts $report ""
puts $report [format "%-44s %8s %5s %6s %9s  %s" class slack_ns depth wire% "R/L/SL" "start -> end"]
foreach row [lsort -real -index 1 $rows] {
  lassign $row class slack depth wire r l sl start end
  puts $report [format "%-44s %8.3f %5d %6.1f %9s  %s -> %s" $class $slack $depth $wire "$r/$l/$sl" $start $end]
}
close $report
puts "report_paths: [llength $ends] endpoints, [dict size $classes] classes, in $out_dir/${previous_stage}_paths.txt"
