set signoff_dir $::env(FLOW_HOLD_SIGNOFF)
set signoff_ends $signoff_dir/timing/func/FF/sta.tsv
set signoff_spef $signoff_dir/parasitics/FF.spef
foreach file [list $signoff_ends $signoff_spef] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "no $file, which sign-off's timing run of this layout writes"
  }
}
set hold_dir $::env(FLOW_HOLD_OUT)
file mkdir $hold_dir

set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# SIGN-OFF ENDS
# Every hold end of sign-off's functional FF run, with its slack in ps.
set signoff_slack [dict create]
set signoff_start [dict create]
set stream [open $signoff_ends]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "min"} {
    dict set signoff_slack [lindex $fields 5] [expr {1000.0 * [lindex $fields 4]}]
    dict set signoff_start [lindex $fields 5] [lindex $fields 6]
  }
}
close $stream
if {[dict size $signoff_slack] == 0} {
  error "no hold ends in $signoff_ends"
}
set end_count 12
set signoff_worst [dict keys [lrange [lsort -real -stride 2 -index 1 $signoff_slack] 0 [expr {2 * $end_count - 1}]]]
set worst_end [lindex $signoff_worst 0]
set launch_clock [regsub {/[^/]+$} [dict get $signoff_start $worst_end] /CLK]
set capture_clock [regsub {/[^/]+$} $worst_end /CLK]

proc fast_slack {pin_name} {
  set paths [find_timing_paths -path_delay min -scene fast -to [get_pins $pin_name]]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {1e12 * [[lindex $paths 0] slack]}]
}

proc clock_arrival {pin_name} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $pin_name]]
  if {![regexp {\^\) r ([-0-9.]+):} $text -> early]} {
    error "no rising clock arrival at $pin_name"
  }
  return $early
}

# Worst figures of both corners, the worst fast ends and the clock arrivals of
# sign-off's worst path, for the parasitics that the timer holds now.
proc record_view {name} {
  global report views end_count launch_clock capture_clock flow_worst
  lappend views $name
  puts $report [format "%s: slow hold %.3f ps, fast hold %.3f ps, fast hold TNS %.3f ps, slow setup %.3f ps" $name \
    [worst_slack -min -scene slow] [worst_slack -min -scene fast] [total_negative_slack -min -scene fast] \
    [worst_slack -max -scene slow]]
  set violators [llength [find_timing_paths -path_delay min -scene fast -slack_max 0 -group_path_count 100000]]
  puts $report [format "  fast hold ends under 0: %d; clock at FF %.3f ps at %s, %.3f ps at %s" $violators \
    [clock_arrival $launch_clock] $launch_clock [clock_arrival $capture_clock] $capture_clock]
  set worst [lrange [lsort -real -index 1 [lmap path [find_timing_paths -path_delay min -scene fast \
    -group_path_count $end_count -sort_by_slack] {
    list [get_full_name [$path pin]] [expr {1e12 * [$path slack]}] [get_full_name [get_property $path startpoint]]
  }]] 0 [expr {$end_count - 1}]]
  if {![info exists flow_worst]} {
    set flow_worst [lmap item $worst {lindex $item 0}]
  }
  puts $report "  worst fast ends:"
  foreach item $worst {
    puts $report [format "    %9.3f  %s  from %s" [lindex $item 1] [lindex $item 0] [lindex $item 2]]
  }
}

proc record_ends {name} {
  global ends flow_worst signoff_worst
  foreach end [lsort -unique [concat $signoff_worst $flow_worst]] {
    dict set ends $end $name [fast_slack $end]
  }
}

set report [open $hold_dir/hold_correlation.txt w]
set views {}
set ends [dict create]

# REPORT STAGE
# As the routed report runs: the extraction is made and written but not read
# back, so the timer holds no wire parasitics.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
record_view report
record_ends report

# FLOW EXTRACTION
# The same extraction read back, one SPEF for both corners.
write_spef $hold_dir/$previous_stage.flow.spef
foreach corner {slow fast} {
  read_spef -corner $corner $hold_dir/$previous_stage.flow.spef
}
record_view flow_rc
record_ends flow_rc

# SIGN-OFF EXTRACTION
read_spef -corner fast $signoff_spef
record_view signoff_rc
record_ends signoff_rc

# ENDS
puts $report ""
puts $report "fast-corner hold slack in ps of sign-off's and the report's worst ends:"
puts $report [format "%-58s %9s %9s %9s %9s" end {*}$views signoff]
foreach end [dict keys $ends] {
  set row [list $end]
  foreach view $views {
    set value [dict get $ends $end $view]
    lappend row [expr {$value eq "" ? "n/a" : [format %.3f $value]}]
  }
  lappend row [expr {[dict exists $signoff_slack $end] ? [format %.3f [dict get $signoff_slack $end]] : "n/a"}]
  puts $report [format "%-58s %9s %9s %9s %9s" {*}$row]
}
close $report
puts "hold correlation: [llength $views] views in $hold_dir/hold_correlation.txt"
