# Paths through the change, from the stage's extraction: each receiver's accept term, the
# bit's branches, the register's data input and the read-back, at SS (setup) and FF (hold).
set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "rev1"}]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load_corners.tcl]
source [file join [file dirname [info script]] .. .. flow units.tcl]

set spef $out_dir/$previous_stage.spef
if {![file isfile $spef] || [file size $spef] == 0} {
  error "no extraction at $spef (make $out_dir/${previous_stage}_report.txt)"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Worst setup slack through each receiver's check result before the change, from the
# stage's own record.
set before [dict create]
set ends_before [dict create]
set stream [open $::env(CRC_REV1_BEFORE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^link (\d+): check result (\S+) .*worst setup (-?[0-9.]+) ns} $line -> link net slack]} {
    dict set before $link [list $net $slack]
  } elseif {[regexp {^link (\d+) endpoints before: (.*)$} $line -> link pairs]} {
    foreach pair $pairs {
      lassign [split $pair =] register slack
      dict set ends_before $link $register $slack
    }
  }
}
close $stream
if {[dict size $ends_before] != 10} {
  error "$::env(CRC_REV1_BEFORE) holds the endpoints of [dict size $ends_before] links, not 10"
}

proc worst {net_name kind scene} {
  set nets [get_nets -quiet $net_name]
  if {[llength $nets] != 1} {
    error "no single net $net_name in the timer"
  }
  set ends [find_timing_paths -through $nets -path_delay $kind -scene $scene -sort_by_slack]
  if {![llength $ends]} {
    error "no $kind path through $net_name"
  }
  return [expr {[get_property [lindex $ends 0] slack] / 1000.0}]
}

set report [open $out_dir/${previous_stage}_paths.txt w]
puts $report [format "%-34s %14s %14s %12s" "through" "setup before" "setup after" "hold after"]
for {set link 0} {$link < 10} {incr link} {
  set net crc_pass_accept_$link
  set old [expr {[dict exists $before $link] ? [format %.3f [lindex [dict get $before $link] 1]] : "-"}]
  puts $report [format "%-34s %14s %14.3f %12.3f" "link $link accept term" $old \
    [worst $net max slow] [worst $net min fast]]
}
puts $report ""
puts $report "worst setup slack at SS to each check-stage register, ns (before / after)"
set registers {enq_valid ev_enqueue ev_cause[0] ev_error release_valid ev_crc_error}
puts $report [format "%-6s %s" link [join [lmap register $registers {format %-17s $register}]]]
for {set link 0} {$link < 10} {incr link} {
  set cells {}
  foreach register $registers {
    set name "g_link\\\[$link\\\].u_rx.[string map {[ \\[ ] \\]} $register]\$_SDFF_PP0_/D"
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin $name in the timer"
    }
    set slack [expr {[get_property [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0] slack] / 1000.0}]
    lappend cells [format "%6.3f / %6.3f   " [dict get $ends_before $link $register] $slack]
  }
  puts $report [format "%-6s %s" $link [join $cells ""]]
}
puts $report ""

set block [ord::get_db_block]
foreach net [lsort -dictionary [lmap net [$block getNets] {$net getName}]] {
  if {[regexp {^crc_pass(_n|_n_branch_\d+|_next|_read_value_n)$} $net]} {
    puts $report [format "%-34s %14s %14.3f %12.3f" $net "-" [worst $net max slow] [worst $net min fast]]
  }
}
close $report

report_checks -path_delay max -through [get_nets crc_pass_accept_*] -group_path_count 10 -format end \
  > $out_dir/${previous_stage}_paths_detail.txt
foreach net {crc_pass_accept_0 crc_pass_n crc_pass_next crc_pass_read_value_n} {
  report_checks -path_delay max -through [get_nets $net] -digits 3 -fields {fanout cap slew} \
    >> $out_dir/${previous_stage}_paths_detail.txt
}
