# Insertion delay and skew of each clock at each corner, from a stage's
# database. Port registers are held to the window around the mean arrival of
# all registers of their clock, and register clock pins to sign-off's slew
# limit at TT.
set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "final"}]
set ::clock_tree_built 1

# TYPICAL CORNER
# Sign-off judges clock-pin slew at TT, which the stages do not time. No corner
# can be added once a library is read, and none can be timed before its own
# libraries are in, so the define_corners and read_db of load_corners.tcl are
# wrapped for this report alone. The first names typical too, and the second
# reads the TT views before the design links.
rename define_corners define_stage_corners
proc define_corners {args} {
  define_stage_corners {*}$args typical
}
rename read_db read_stage_db
proc read_db {args} {
  global slow_libs sram_master
  foreach lib $slow_libs {
    if {[string match *$sram_master* $lib]} {
      read_liberty -corner typical $lib
      continue
    }
    set typical [string map {_SS_ _TT_} $lib]
    if {![file exists $typical]} {
      error "no typical-corner view beside $lib"
    }
    read_liberty -corner typical $typical
  }
  read_stage_db {*}$args
}
source [file join [file dirname [info script]] load_corners.tcl]
rename define_corners ""
rename define_stage_corners define_corners
rename read_db ""
rename read_stage_db read_db
source [file join [file dirname [info script]] units.tcl]

# Extracted wires reach the timer only as SPEF read back, as in the routed report.
if {$previous_stage in {route final eco preset rev1}} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/${previous_stage}_clocks.spef
  foreach corner {slow fast typical} {
    read_spef -corner $corner $out_dir/${previous_stage}_clocks.spef
  }
  set wires "extracted, ${previous_stage}_clocks.spef"
} elseif {$previous_stage eq "grt"} {
  estimate_parasitics -global_routing
  set wires "global-route estimate, not extracted"
} else {
  estimate_parasitics -placement
  set wires "placement estimate, not extracted"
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
set failures {}
set window_failed 0
set arrivals [dict create]
foreach clock {clk_core clk_reg} {
  dict set arrivals $clock [::clock_arrival::sinks $clock]
}
foreach clock {clk_core clk_reg} {
  set period [get_property [get_clocks $clock] period]
  set window [expr {min($window_ps, $period * $window_pct / 100.0)}]
  foreach corner {slow fast} {
    if {![dict exists $arrivals $clock $corner]} {
      error "no register arrivals of $clock in the $corner corner"
    }
    set pins [dict get $arrivals $clock $corner]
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
      set window_failed 1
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
    set mean [::clock_arrival::mean [dict get $arrivals clk_core $corner]]
    append line [format " %s %+7.1f ps" $corner [expr {($early + $late) / 2 - $mean}]]
  }
  puts $report $line
}
if {$window_failed} {
  lappend failures "a port register lies outside the window of its clock, or a clock has no port registers"
}

# CLOCK PIN SLEW AT TT
# Sign-off's bar is clock_slew_ps, 60 ps on ASAP7, which the design's sign-off
# configuration or a file it includes may tighten under [limits].
# FLOW_CLOCK_PIN_SLEW_LIMIT can only tighten it further.
set signoff_config signoff/$design.toml
if {![file isfile $signoff_config]} {
  error "no sign-off configuration $signoff_config to take the clock-pin slew limit from"
}
set slew_limit [exec python3 -c {
import sys, tomllib

def tightest(path, bar):
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    value = config.get("limits", {}).get("clock_slew_ps")
    if isinstance(value, dict):
        value = value.get("asap7", value.get("*"))
    if value is not None:
        bar = min(bar, float(value))
    included = config.get("include", [])
    for path in [included] if isinstance(included, str) else included:
        bar = tightest(path, bar)
    return bar

print(tightest(sys.argv[1], 60.0))
} $signoff_config]
if {[info exists ::env(FLOW_CLOCK_PIN_SLEW_LIMIT)] && $::env(FLOW_CLOCK_PIN_SLEW_LIMIT) ne ""} {
  set slew_limit [expr {min($slew_limit, double($::env(FLOW_CLOCK_PIN_SLEW_LIMIT)))}]
}

set slews {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins "[$inst getName]/CLK"]
  with_output_to_variable text [list report_slews -scenes typical -digits 3 $pin]
  if {![regexp {\^ [-0-9.e]+:([-0-9.e]+) v [-0-9.e]+:([-0-9.e]+)\s*$} $text -> rise fall]} {
    error "no typical slew at [get_full_name $pin]: $text"
  }
  lappend slews [list [expr {max($rise, $fall)}] $inst $iterm]
}
if {![llength $slews]} {
  error "no register clock pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set worst [lindex $slews 0 0]
set over 0
foreach item $slews {
  if {[lindex $item 0] > $slew_limit} {
    incr over
  }
}
set margin [expr {$slew_limit - $worst}]
puts $report [format "clock pin slew at TT (%s): worst %.1f ps, %d of %d register pins over %.1f ps, margin %+.1f ps" \
  $wires $worst $over [llength $slews] $slew_limit $margin]
foreach item [lrange $slews 0 9] {
  lassign $item slew inst iterm
  set net [$iterm getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver "[[$term getInst] getName] ([[[$term getInst] getMaster] getName])"
    }
  }
  puts $report [format "  %.1f ps  %s  net %s, %d sinks, driver %s" $slew [plain_name [$inst getName]] \
    [$net getName] [expr {[llength [$net getITerms]] - 1}] $driver]
}
if {$over > 0} {
  lappend failures [format "%d register clock pins over %.1f ps at TT, worst %.1f ps" $over $slew_limit $worst]
}

close $report
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
if {[llength $failures]} {
  error [join $failures "; "]
}
