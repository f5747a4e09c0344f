source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] settings_route.tcl]
set_thread_count $threads

set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set corner $::env(FLOW_READBACK_CORNER)
set side $::env(FLOW_READBACK_SIDE)
set handoff_dir [expr {[info exists ::env(FLOW_HANDOFF)] && $::env(FLOW_HANDOFF) ne "" \
  ? $::env(FLOW_HANDOFF) : "$out_dir/handoff"}]
set readback_dir [file join [file dirname $handoff_dir] readback]
file mkdir $readback_dir

# TOLERANCE
# The Liberty view is a table of the block's boundary arcs, indexed by the
# slew and load at each pin. It lumps the wire behind an input pin into the
# pin's capacitance, so the top times its driver into one capacitor where the
# block timed it into the extracted wire, and a port's slack moves by a few ps.
# A group that differs by more than 5 ps is no longer described by the view.
set tolerance 5.0           ;# ps
set port_groups {im om reg scan}

switch -- $corner {
  slow { set libs $slow_libs }
  fast { set libs $fast_libs }
  default { error "FLOW_READBACK_CORNER must be slow or fast, not '$corner'" }
}
if {$side ni {block top}} {
  error "FLOW_READBACK_SIDE must be block or top, not '$side'"
}

set spef $handoff_dir/$design.$corner.spef
set liberty $handoff_dir/$design.func.$corner.lib
set shift_liberty $handoff_dir/$design.shift.$corner.lib
set resolved_sdc $handoff_dir/$design.func.$corner.sdc
set abstract $handoff_dir/$design.lef
set block_slacks $readback_dir/block.$corner.txt
set needed [list $resolved_sdc]
if {$side eq "block"} {
  lappend needed $out_dir/$stage.odb $spef
} else {
  lappend needed $tech_lef $abstract $liberty $shift_liberty $block_slacks
}
foreach path $needed {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL $design $corner: $path is missing or empty"
    exit 1
  }
}

# Worst setup and hold slack of each port group, and the port it is found
# at, by direction and by the clock of the registers inside the block: a dict
# keyed by {group direction clock check}. A key with no constrained path is
# absent.
proc boundary_slacks {groups} {
  set found {}
  foreach group $groups {
    foreach direction {in out} {
      set port_direction [expr {$direction eq "in" ? "input" : "output"}]
      set ports [get_ports -quiet -filter "direction == $port_direction" ${group}_*]
      if {[llength $ports] == 0} {
        continue
      }
      foreach clock [all_clocks] {
        if {[$clock is_virtual]} {
          continue
        }
        foreach {check delay} {setup max hold min} {
          if {$direction eq "in"} {
            set ends [find_timing_paths -from $ports -to $clock -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
          } else {
            set ends [find_timing_paths -from $clock -to $ports -path_delay $delay \
              -group_path_count 1 -endpoint_path_count 1]
          }
          if {[llength $ends] == 0} {
            continue
          }
          set worst {}
          foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
              set port [get_property $end [expr {$direction eq "in" ? "startpoint" : "endpoint"}]]
              set worst [list $slack [get_full_name $port]]
            }
          }
          dict set found [list $group $direction [get_name $clock] $check] $worst
        }
      }
    }
  }
  return $found
}

# Commands of a written SDC, one an element, with continued lines joined.
proc sdc_commands {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set commands {}
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend commands $line
  }
  return $commands
}

if {$side eq "block"} {
  file delete $block_slacks

  # BLOCK
  # The routed block with this corner's parasitics and the resolved
  # functional SDC of the hand-off. The budgets count from a reference
  # register's clock pin, whose early and late arrival the top needs.
  define_corners $corner
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  read_db $out_dir/$stage.odb
  read_sdc $resolved_sdc
  read_spef -corner $corner $spef

  # The top level has no clock path in common with the reference register,
  # and the Liberty arcs carry the full derate of the block's own tree, so the
  # credit for the common part of the two clock paths is not taken here.
  sta::set_crpr_enabled 0

  set stream [open $block_slacks.new w]
  set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} \
    [join [sdc_commands $resolved_sdc] "\n"]]]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set pin [get_pins $pin_name]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set arrivals {}
    foreach clock [all_clocks] {
      set head "([get_name $clock] ^) r "
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        lappend arrivals [list [get_name $clock] $early $late]
      }
    }
    if {[llength $arrivals] != 1} {
      error "reference pin $pin_name: no single rising clock arrival in '[string trim $text]'"
    }
    lassign [lindex $arrivals 0] clock_name early late
    puts $stream [list reference $pin_name $clock_name $early $late]
    puts [format "block %s: reference %s of %s arrives %.3f early, %.3f late" $corner $pin_name $clock_name $early $late]
  }
  dict for {key worst} [boundary_slacks $port_groups] {
    puts $stream [list slack {*}$key {*}$worst]
  }
  close $stream
  file rename -force $block_slacks.new $block_slacks
  puts "block $corner: boundary slacks in $block_slacks"
  exit 0
}

# TOP LEVEL
# The block as a macro of its abstract and its Liberty view, with every port
# wired to a top port of the same name.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_lef $abstract
foreach lib $libs {
  read_liberty $lib
}
read_liberty $liberty

set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL $design $corner: no macro $top in $abstract"
  exit 1
}
set buses {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $direction]
  } else {
    dict lappend buses $name [list "" $direction]
  }
}

# Each mode's Liberty cell must have the abstract's pins, no more and no
# fewer. Only the functional view is timed here.
set lef_pins {}
dict for {base bits} $buses {
  foreach bit $bits {
    lappend lef_pins [expr {[lindex $bit 0] eq "" ? $base : "$base\[[lindex $bit 0]\]"}]
  }
}
set lef_pins [lsort $lef_pins]
foreach view [list $liberty $shift_liberty] {
  set stream [open $view]
  set liberty_pins [lsort [lmap {match name} [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} [read $stream]] {set name}]]
  close $stream
  if {$liberty_pins ne $lef_pins} {
    set only_lef [lmap pin $lef_pins {expr {$pin in $liberty_pins ? [continue] : $pin}}]
    set only_liberty [lmap pin $liberty_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    puts "FAIL $design $corner: pins differ between $abstract and $view, [llength $only_lef] only in the\
      abstract ([lrange $only_lef 0 4]), [llength $only_liberty] only in the Liberty ([lrange $only_liberty 0 4])"
    exit 1
  }
}

set netlist $readback_dir/top.$corner.v
set stream [open $netlist w]
puts $stream "module ${top}_top ([join [dict keys $buses] {, }]);"
set connections {}
dict for {base bits} $buses {
  set direction [lindex $bits 0 1]
  if {[lindex $bits 0 0] eq ""} {
    puts $stream "  $direction $base;"
  } else {
    set indices [lsort -integer -unique [lmap bit $bits {lindex $bit 0}]]
    if {[llength $indices] != [lindex $indices end] - [lindex $indices 0] + 1} {
      error "bus $base of $abstract has gaps"
    }
    puts $stream "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $base;"
  }
  lappend connections ".$base\($base\)"
}
puts $stream "  $top u_block ([join $connections {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $netlist
link_design ${top}_top

set unconnected 0
foreach iterm [[[ord::get_db_block] findInst u_block] getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
    incr unconnected
  }
}
if {$unconnected > 0} {
  puts "FAIL $design $corner: $unconnected block pins left unconnected in $netlist"
  exit 1
}

# PORT BUDGETS
# The resolved functional SDC places each budget against a reference
# register inside the block. Here the block's clock pin takes the clock with
# no insertion, so each budget moves by that register's arrival: early for
# minimum input and maximum output delays, late for the others.
set references {}
set block_found {}
set stream [open $block_slacks]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch -- [lindex $line 0] {
    reference {
      lassign $line - pin_name clock_name early late
      dict set references $pin_name [list $early $late]
    }
    slack {
      dict set block_found [lrange $line 1 4] [lrange $line 5 6]
    }
    default {
      puts "FAIL $design $corner: line not understood in $block_slacks: $line"
      exit 1
    }
  }
}
close $stream

set top_sdc $readback_dir/top.$corner.sdc
set stream [open $top_sdc w]
foreach command [sdc_commands $resolved_sdc] {
  if {[string match "current_design *" $command]} {
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
      $command -> name value options pin_name objects]} {
    if {![dict exists $references $pin_name]} {
      error "$resolved_sdc: reference pin $pin_name has no arrival in $block_slacks"
    }
    lassign [dict get $references $pin_name] early late
    set sides {}
    foreach min_max {-min -max} {
      if {[regexp "(^| )${min_max}( |\$)" $options]} {
        lappend sides $min_max
      }
    }
    if {[llength $sides] == 0} {
      set sides {-min -max}
    }
    regsub -all {(^| )-(min|max)(?= |$)} $options {} options
    foreach min_max $sides {
      if {$name eq "set_input_delay"} {
        set moved [expr {$value + ($min_max eq "-max" ? $late : $early)}]
      } else {
        set moved [expr {$value - ($min_max eq "-max" ? $early : $late)}]
      }
      puts $stream "$name $moved $min_max [string trim $options] $objects"
    }
    continue
  }
  if {[regexp {get_(pins|cells|nets)} $command]} {
    error "$resolved_sdc: the top cannot see this object inside the block: $command"
  }
  puts $stream $command
}
close $stream
# The view's delay arcs are written without derates and its check arcs with
# them, so the derates of the same SDC scale the delays here as in the block.
read_sdc $top_sdc

# COMPARE
set top_found [boundary_slacks $port_groups]
set failed 0
foreach group $port_groups {
  set keys [lsort -unique [concat \
    [lsearch -all -inline -index 0 [dict keys $block_found] $group] \
    [lsearch -all -inline -index 0 [dict keys $top_found] $group]]]
  if {[llength $keys] == 0} {
    puts "FAIL $design $corner ${group}_*: no constrained path at the block or at the top"
    incr failed
    continue
  }
  set problems {}
  set largest 0.0
  foreach key $keys {
    lassign $key - direction clock_name check
    set label "$direction $clock_name $check"
    if {![dict exists $block_found $key] || ![dict exists $top_found $key]} {
      set where [expr {[dict exists $block_found $key] ? "block" : "top"}]
      lappend problems "$label has paths at the $where only"
      continue
    }
    lassign [dict get $block_found $key] block_slack block_port
    lassign [dict get $top_found $key] top_slack top_port
    set difference [expr {$top_slack - $block_slack}]
    puts [format "  %-4s %-3s %-8s %-5s block %9.3f %-15s top %9.3f %-15s difference %+7.3f ps" \
      $group $direction $clock_name $check $block_slack $block_port $top_slack $top_port $difference]
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s differs by %+.3f ps" $label $difference]
    }
    set largest [expr {max($largest, abs($difference))}]
  }
  if {[llength $problems] > 0} {
    puts "FAIL $design $corner ${group}_*: [join $problems {; }]"
    incr failed
  } else {
    puts [format "PASS %s %s %s_*: %d slacks, largest difference %.3f ps (tolerance %.1f ps)" \
      $design $corner $group [llength $keys] $largest $tolerance]
  }
}
exit [expr {$failed > 0}]
