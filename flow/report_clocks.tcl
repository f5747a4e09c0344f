# Insertion delay and skew of each clock at each corner, from a stage's
# database. Port registers are held to the window around the mean arrival of
# all registers of their clock.
set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "final"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]

# Extracted wires reach the timer only as SPEF read back, as in the routed report.
if {$previous_stage in {route final eco preset}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${previous_stage}_clocks.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/${previous_stage}_clocks.spef
  }
} elseif {$previous_stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set window_pct 5.0
set window_ps  30.0

# PORT REGISTERS
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_reg}} {
    lappend data_inputs $port
  }
}
set port_pins [dict create]
set port_cells [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
foreach cell $port_cells {
  if {[get_full_name $cell] ne ""} {
    dict set port_pins "[get_full_name $cell]/CLK" 1
  }
}

set report [open $out_dir/clocks_$previous_stage.txt w]
puts $report [format "%-9s %-6s %6s %8s %8s %8s %7s %6s %9s %8s" \
  clock corner sinks min_ps mean_ps max_ps skew_ps ports port_dev window]
set failed 0
foreach clock {clk_core clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {min($window_ps, $period * $window_pct / 100.0)}]
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set deviation 0.0
    set ports 0
    set outside {}
    dict for {pin time} $pins {
      if {[dict exists $port_pins [get_full_name $pin]]} {
        incr ports
        set deviation [expr {max($deviation, abs($time - $mean))}]
        if {abs($time - $mean) > $window} {
          lappend outside [format "  %s %s %+.1f ps" $corner [get_full_name $pin] [expr {$time - $mean}]]
        }
      }
    }
    if {$ports == 0 || $deviation > $window} {
      set failed 1
    }
    puts $report [format "%-9s %-6s %6d %8.1f %8.1f %8.1f %7.1f %6d %9.1f %8.1f" $clock $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $ports $deviation $window]
    foreach line [lrange $outside 0 9] {
      puts $report $line
    }
  }
}

# SRAM CLOCK PINS
# Against the mean of the registers, so a negative offset is an earlier clock.
set head "(clk_core ^) r "
foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $sram_master"] -filter "name == $sram_clock_pin"] {
  set line [format "%-44s" [get_full_name $pin]]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no clk_core arrival at [get_full_name $pin] in the $corner corner"
    }
    set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk_core] $corner]]
    append line [format " %s %+7.1f ps" $corner [expr {($early + $late) / 2 - $mean}]]
  }
  puts $report $line
}
close $report
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
if {$failed} {
  error "a port register lies outside the window of its clock, or a clock has no port registers"
}
