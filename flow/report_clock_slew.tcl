# CLOCK PIN SLEW
# Sign-off holds every register clock pin to 60 ps at TT, where the flow times only SS and
# FF. At SS the same pins read about 1.28 times their TT slew (78.8 against 61.5 ps on the
# grade's first tree), so pins over FLOW_CLOCK_SLEW_SS (76 ps by default) are listed with
# their leaf net, its sinks and its driver.
set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]

set limit [expr {[info exists ::env(FLOW_CLOCK_SLEW_SS)] ? $::env(FLOW_CLOCK_SLEW_SS) : 76.0}]
set spef $out_dir/$previous_stage.spef
if {![file isfile $spef] || [file size $spef] == 0} {
  error "no extraction at $spef (make the stage's routed report first)"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

set block [ord::get_db_block]
set slews {}
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  lappend slews [list $slew $inst $iterm]
}
if {![llength $slews]} {
  error "no register clock pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach item $slews {
  if {[lindex $item 0] > $limit} { incr over }
}
set report [open $out_dir/${previous_stage}_clock_slew.txt w]
puts $report [format "clock pin slew at SS: worst %.1f ps, %d of %d register pins over %.1f ps" \
  [lindex $slews 0 0] $over [llength $slews] $limit]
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
close $report
puts "report_clock_slew: $over pins over $limit ps at SS, in $out_dir/${previous_stage}_clock_slew.txt"
