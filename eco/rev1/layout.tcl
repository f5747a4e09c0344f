# Reads release 1.3's routed database (FLOW_OUT) and writes metal revision 1 to CRC_REV1_OUT,
# using only the spare cells that CRC_REV1_SPARES lists.
set previous_stage eco
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load_corners.tcl]
source [file join [file dirname [info script]] .. .. flow units.tcl]

set start_dir $out_dir
set out_dir $::env(CRC_REV1_OUT)
file mkdir $out_dir
set leave_out [expr {[info exists ::env(CRC_REV1_LEAVE_OUT)] ? $::env(CRC_REV1_LEAVE_OUT) : ""}]
set revision  [expr {[info exists ::env(CRC_REV1_REVISION)] ? $::env(CRC_REV1_REVISION) : 1}]
set unrouted  [expr {[info exists ::env(CRC_REV1_UNROUTED)] && $::env(CRC_REV1_UNROUTED)}]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set links 10
set pass_bit 16

foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/eco.spef
}

# NETLIST QUERIES
# Buffers and hold cells are followed both ways, since repair adds them freely. Inverters
# are followed only where the polarity is counted.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc root_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "root_of: more than 32 buffers before [$net getName]"
}

# Input pins that read a net, through its buffers.
proc loads_of {net} {
  set loads {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc gate_of {net} {
  set driver [driver_of [root_of $net]]
  if {$driver eq ""} {
    error "no driver on [$net getName]"
  }
  return [$driver getInst]
}

proc input_roots {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [root_of [$iterm getNet]]
    }
  }
  return [lsort -unique $nets]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is missing or open"
  }
  return [$iterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc um {value} {
  global dbu
  return [format %.1f [expr {double($value) / $dbu}]]
}

# SPARE CELLS
# The hand-off listing gives each spare with its master and tile. A cell is taken from the
# group nearest the edit point that still has every kind the edit needs.
set listing $::env(CRC_REV1_SPARES)
set stream [open $listing]
gets $stream header
if {![string match "instance *master*tile*" $header]} {
  error "$listing: unexpected header '$header'"
}
set free [dict create]
set group_place [dict create]
while {[gets $stream line] >= 0} {
  if {[llength $line] != 6} {
    error "$listing: line not understood: $line"
  }
  lassign $line name master x_um y_um orient tile
  if {![regexp {^(spare_\d+_\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    continue
  }
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    error "$name is [[$inst getMaster] getName] in the database and $master in $listing"
  }
  set held [expr {[dict exists $free $group $kind] ? [dict get $free $group $kind] : {}}]
  dict set free $group $kind [lappend held $inst]
  dict set group_place $group [center $inst]
}
close $stream
if {[dict size $free] == 0} {
  error "$listing lists no spare group"
}

set used {}
set kept [dict create]
proc take_spares {at kinds purpose} {
  global free group_place used
  set best ""
  foreach group [dict keys $free] {
    set held [dict get $free $group]
    set enough 1
    foreach kind [lsort -unique $kinds] {
      set need [llength [lsearch -all -exact $kinds $kind]]
      if {![dict exists $held $kind] || [llength [dict get $held $kind]] < $need} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    lassign [dict get $group_place $group] gx gy
    set distance [expr {abs($gx - [lindex $at 0]) + abs($gy - [lindex $at 1])}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  if {$best eq ""} {
    error "no spare group has [join $kinds {, }] left for $purpose"
  }
  lassign $best group distance
  set cells {}
  foreach kind $kinds {
    set held [dict get $free $group $kind]
    lappend cells [lindex $held 0]
    dict set free $group $kind [lrange $held 1 end]
  }
  lappend used {*}$cells
  set ::last_group $group
  puts [format "eco: %s: %s from %s, %s um from the edit point" $purpose [join $kinds {, }] $group [um $distance]]
  return $cells
}

# An input of a spare leaves its group's tie-low, whose net is then routed again.
proc connect {inst pin net} {
  global touched kept
  if {[$inst isDoNotTouch]} {
    dict set kept [$inst getName] $inst
    $inst setDoNotTouch 0
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend touched $net
  return $net
}

# Moves a load pin from its net to another.
proc move_load {iterm net} {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $net
}

# EDIT POINT: THE REGISTER
# The link enables load through one gate each, whose shared inputs are the write enable of
# LINK_ENABLE and the hold term, which is low in reset. The hold term's gate reads the enable.
set enable_gates {}
for {set n 0} {$n < $links} {incr n} {
  lappend enable_gates [gate_of [pin_net [find_inst "u_regs.link_enable\[$n\]\$_DFFE_PP_"] D]]
}
set shared [input_roots [lindex $enable_gates 0]]
foreach gate [lrange $enable_gates 1 end] {
  set roots [input_roots $gate]
  set shared [lmap net $shared {expr {$net in $roots ? $net : [continue]}}]
}
if {[llength $shared] != 2} {
  error "link enables share [llength $shared] inputs, not the write enable and the hold term"
}
lassign $shared first second
if {$first in [input_roots [gate_of $second]]} {
  set write_enable $first
  set hold $second
} elseif {$second in [input_roots [gate_of $first]]} {
  set write_enable $second
  set hold $first
} else {
  error "neither shared input of the link enables reads the other"
}
# Group 7 of the decode, inverted: the write enable's gate reads it, the hold term's does not.
set group_flop [find_inst "u_regs.group\[7\]\$_DFF_P_"]
set group_n [pin_net $group_flop QN]
if {$group_n ni [input_roots [gate_of $write_enable]] || $group_n in [input_roots [gate_of $hold]]} {
  error "the write enable [$write_enable getName] is not the gate of the LINK_ENABLE decode"
}
set enable_master [[[lindex $enable_gates 0] getMaster] getName]
if {![regexp {^AO} $enable_master]} {
  error "link enable 0 loads through $enable_master, not an AND-OR gate"
}

# Write data bit 16 in true polarity: the inverter on the register's inverted output.
set wdata_flop [find_inst "u_regs.wdata\[$pass_bit\]\$_DFF_P_"]
set wdata_true ""
foreach iterm [loads_of [pin_net $wdata_flop QN]] {
  if {[regexp {^INV} [[[$iterm getInst] getMaster] getName]]} {
    set wdata_true [[[$iterm getInst] findITerm Y] getNet]
    break
  }
}
if {$wdata_true eq ""} {
  error "no inverter reads the output of [$wdata_flop getName]"
}


# EDIT POINT: THE READ-BACK
# core_rdata[16] loads the complement of the read value through a NOR gate with the
# register port's reset term. The reset term is the input that the data cones of the other
# bits of core_rdata also reach within two gates, and the read value is the other.
proc cone_roots {net depth} {
  set roots [list [root_of $net]]
  set gates [list [gate_of $net]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach gate $gates {
      foreach root [input_roots $gate] {
        lappend roots $root
        set driver [driver_of $root]
        if {$driver ne ""} {
          lappend next [$driver getInst]
        }
      }
    }
    set gates [lsort -unique $next]
  }
  return [lsort -unique $roots]
}

set rdata_gate [gate_of [pin_net [find_inst "u_regs.core_rdata\[$pass_bit\]\$_DFF_P_"] D]]
if {![regexp {^NOR2x} [[$rdata_gate getMaster] getName]]} {
  error "core_rdata\[$pass_bit\] loads through [[$rdata_gate getMaster] getName], not a NOR2"
}
set bit_reach [dict create]
for {set bit 0} {$bit < 32} {incr bit} {
  if {$bit == $pass_bit} {
    continue
  }
  foreach root [cone_roots [pin_net [find_inst "u_regs.core_rdata\[$bit\]\$_DFF_P_"] D] 2] {
    dict incr bit_reach $root
  }
}
set reset_pins {}
set read_pins {}
foreach iterm [$rdata_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set root [root_of [$iterm getNet]]
  if {[dict exists $bit_reach $root] && [dict get $bit_reach $root] >= 16} {
    lappend reset_pins $iterm
  } else {
    lappend read_pins $iterm
  }
}
if {[llength $reset_pins] != 1 || [llength $read_pins] != 1} {
  error "core_rdata\[$pass_bit\]: [llength $reset_pins] inputs reach the other bits, not one reset term"
}
set reset_term [list [root_of [[lindex $reset_pins 0] getNet]]]
set read_pin [lindex $read_pins 0]
set read_n [$read_pin getNet]

# EDIT POINTS: THE RECEIVERS
# The check result of each link reaches the enqueue decision and, inverted, the CRC error
# event, through buffers and inverters that repair may have added. Every load of the
# result's tree but the error event takes the accept term in the same polarity.
proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# The net ahead of any buffers and inverters, and whether the count of inverters is odd.
proc source_of {net} {
  set odd 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
      return [list $net $odd]
    }
    if {[is_inverter [$driver getInst]]} {
      set odd [expr {!$odd}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "source_of: more than 32 buffers and inverters before [$net getName]"
}

# Load pins of a net's tree of buffers and inverters, each with its polarity.
proc tree_loads {net} {
  set loads {}
  set nets [list [list $net 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current odd
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [list [[$inst findITerm Y] getNet] $odd]
      } elseif {[is_inverter $inst]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {!$odd}]]
      } else {
        lappend loads [list $iterm $odd]
      }
    }
  }
  return $loads
}

proc receiver_edit {link} {
  set error_gate [gate_of [pin_net [find_inst "g_link\[$link\].u_rx.ev_crc_error\$_SDFF_PP0_"] D]]
  set enqueue_gate [gate_of [pin_net [find_inst "g_link\[$link\].u_rx.enq_valid\$_SDFF_PP0_"] D]]
  set found {}
  foreach iterm [$error_gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [source_of [$iterm getNet]] check odd
    if {!$odd} {
      continue
    }
    foreach load [tree_loads $check] {
      lassign $load pin polarity
      if {[$pin getInst] eq $enqueue_gate && !$polarity} {
        lappend found [list $check [$iterm getNet] $iterm]
        break
      }
    }
  }
  if {[llength $found] != 1} {
    error "link $link: [llength $found] nets could be the CRC check result"
  }
  lassign [lindex $found 0] check check_n error_pin

  # The edit covers one compare gate whose result reaches the error event alone through
  # that gate's output. A clone of the compare, or an error term that other logic shares,
  # would keep the raw check somewhere, so either stops the stage.
  set compare [[driver_of $check] getInst]
  set compare_inputs [input_roots $compare]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst ne $compare && [[$inst getMaster] getName] eq [[$compare getMaster] getName] \
        && [input_roots $inst] eq $compare_inputs} {
      error "link $link: [$inst getName] is a clone of the compare [$compare getName]"
    }
  }
  foreach iterm [loads_of [[$error_gate findITerm Y] getNet]] {
    if {[$iterm getInst] ne [find_inst "g_link\[$link\].u_rx.ev_crc_error\$_SDFF_PP0_"]} {
      error "link $link: the error term also reaches [[$iterm getInst] getName]"
    }
  }
  set accept_loads {}
  set reject_loads {}
  foreach load [tree_loads $check] {
    lassign $load pin polarity
    if {$pin eq $error_pin} {
      continue
    }
    if {$polarity} {
      lappend reject_loads $pin
    } else {
      lappend accept_loads $pin
    }
  }
  if {![llength $accept_loads]} {
    error "link $link: the check result reaches nothing but the error event"
  }

  # Copies of the result in true polarity for the release gate to read. Repair buffers the
  # compare's own output, so a copy behind buffers or an inverter pair is taken first, and
  # the compare's output only where there is none.
  set copies {}
  set nets [list [list $check 0]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] current odd
    if {!$odd && $current ne $check} {
      lappend copies $current
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && ([is_buffer $inst] || [is_inverter $inst])} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {[is_inverter $inst] ? !$odd : $odd}]]
      }
    }
  }
  if {![llength $copies]} {
    set copies [list $check]
  }
  return [list $check $check_n [$error_pin getInst] $accept_loads $reject_loads $copies]
}

set receivers [dict create]
for {set link 0} {$link < $links} {incr link} {
  dict set receivers $link [receiver_edit $link]
}

# REVISION BIT
set revision_low  [find_inst "u_regs.u_revision.g_bit\[0\].u_low"]
set revision_high [find_inst "u_regs.u_revision.g_bit\[0\].u_high"]
set revision_net  [pin_net $revision_low L]
set open_net [[$revision_high findITerm H] getNet]
if {$open_net ne "NULL" && ([llength [$open_net getITerms]] > 1 || [llength [$open_net getBTerms]])} {
  error "[$revision_high getName]/H already drives [$open_net getName]"
}

# BEFORE
set report [open $out_dir/rev1_eco.txt w]
puts $report [format "before: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [expr {[worst_slack -max -scene slow] / 1000.0}] [expr {[worst_slack -min -scene fast] / 1000.0}]]
puts $report "register: write enable [$write_enable getName], hold [$hold getName], write data [$wdata_true getName], through $enable_master"
puts $report "read-back: [$rdata_gate getName]/[[$read_pin getMTerm] getName] on [$read_n getName], reset term [[lindex $reset_term 0] getName], group [$group_n getName]"
set paths [open $out_dir/rev1_paths_before.txt w]
set check_ends {enq_valid ev_enqueue ev_cause[0] ev_error release_valid ev_crc_error}
proc end_slack {link register} {
  set name "g_link\\\[$link\\\].u_rx.[string map {[ \\[ ] \\]} $register]\$_SDFF_PP0_/D"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "no pin $name in the timer"
  }
  return [expr {[get_property [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0] slack] / 1000.0}]
}
dict for {link edit} $receivers {
  puts $report "link $link endpoints before: [join [lmap register $check_ends {format %s=%.3f $register [end_slack $link $register]}]]"
}
dict for {link edit} $receivers {
  lassign $edit check check_n error_gate accept_loads reject_loads copies
  set path [lindex [find_timing_paths -through [get_nets [$check getName]] -path_delay max -sort_by_slack] 0]
  puts $report [format "link %d: check result %s (%d loads), complement %s (%d loads), worst setup %.3f ns" $link \
    [$check getName] [llength $accept_loads] [$check_n getName] [llength $reject_loads] [expr {[get_property $path slack] / 1000.0}]]
  puts $paths "link $link"
  report_checks -path_delay max -through [get_nets [$check getName]] -digits 3 -fields {fanout cap slew} > $out_dir/path.tmp
  set stream [open $out_dir/path.tmp]
  puts $paths [read $stream]
  close $stream
}
close $paths
file delete $out_dir/path.tmp

# EDIT
# Every changed layer is a new mask, so the new wires stay on M2 to M4. The upper metals
# then change only where a touched net loses a wire that ran there. The longest new net,
# about 100 um across the input strip, fits on M4.
set eco_layers M2-M4
set_routing_layers -signal $eco_layers
global_route -start_incremental
set touched {}

# The bit: data = ~AOI22(enable, wdata, bit, hold), so reset and no write load 0.
lassign [take_spares [centroid $enable_gates] {dff aoi22 inv inv nor2 buf} "register"] flop aoi next_inv bit_inv group_nor root_buffer

set name crc_pass
set next_n  [new_net ${name}_next_n]
set next    [new_net ${name}_next]
set pass_n  [new_net ${name}_n]
set pass    [new_net $name]
set readout [new_net ${name}_read]
connect $aoi A1 $write_enable
connect $aoi A2 $wdata_true
connect $aoi B1 $pass
connect $aoi B2 $hold
connect $aoi Y $next_n
connect $next_inv A $next_n
connect $next_inv Y $next
connect $flop D $next
connect $flop QN $pass_n
connect $bit_inv A $pass_n
connect $bit_inv Y $pass
connect $group_nor A $pass_n
connect $group_nor B $group_n
connect $group_nor Y $readout
puts $report "register: [$flop getName] (data [$aoi getName], [$next_inv getName]; bit [$bit_inv getName]; read term [$group_nor getName])"

# The read-back: ~read' = NOR(read, bit & group).
lassign [take_spares [center $rdata_gate] {inv nor2} "read-back"] read_inv read_nor
set read     [new_net ${name}_read_value]
set read_new [new_net ${name}_read_value_n]
connect $read_inv A $read_n
connect $read_inv Y $read
connect $read_nor A $read
connect $read_nor B $readout
connect $read_nor Y $read_new
move_load $read_pin $read_new
puts $report "read-back: [$read_inv getName], [$read_nor getName] into [$rdata_gate getName]"

# The receivers. accept = NAND(~check, ~bit) for the enqueue and error decisions, and
# ~accept = NOR(check, bit) for the release decision, which so keeps one gate after the
# check. The bit is inverted once in each group, from the inverted bit's tree.
set bit_loads {}
set local_bit [dict create]
dict for {link edit} $receivers {
  lassign $edit check check_n error_gate accept_loads reject_loads copies
  if {$link eq $leave_out} {
    puts $report "link $link: left out"
    continue
  }
  # The group is taken nearest the enqueue and error decisions, which are the later paths.
  set places [list [center [[driver_of $check_n] getInst]]]
  foreach iterm $accept_loads {
    lappend places [center [$iterm getInst]]
  }
  set at [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}] \
    [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]]
  set kinds [expr {[llength $reject_loads] ? {nand2 nor2} : {nand2}}]
  lassign [take_spares $at $kinds "link $link"] nand nor
  set group $::last_group
  set accept [new_net ${name}_accept_$link]
  connect $nand A $check_n
  connect $nand Y $accept
  lappend bit_loads [$nand findITerm B]
  foreach iterm $accept_loads {
    move_load $iterm $accept
  }
  set cells [$nand getName]
  if {[llength $reject_loads]} {
    if {![dict exists $local_bit $group]} {
      set held [dict get $free $group inv]
      if {![llength $held]} {
        error "link $link: group $group has no inverter left for the bit"
      }
      set inv [lindex $held 0]
      dict set free $group inv [lrange $held 1 end]
      lappend used $inv
      set bit_net [new_net ${name}_$group]
      connect $inv Y $bit_net
      lappend bit_loads [$inv findITerm A]
      dict set local_bit $group $bit_net
      append cells ", [$inv getName]"
    }
    set copy ""
    set best ""
    lassign [center $nor] nx ny
    foreach net $copies {
      lassign [center [[driver_of $net] getInst]] cx cy
      set distance [expr {abs($cx - $nx) + abs($cy - $ny)}]
      if {$best eq "" || $distance < $best} {
        set copy $net
        set best $distance
      }
    }
    set accept_n [new_net ${name}_accept_n_$link]
    connect $nor A $copy
    connect $nor B [dict get $local_bit $group]
    connect $nor Y $accept_n
    foreach iterm $reject_loads {
      move_load $iterm $accept_n
    }
    append cells ", [$nor getName]"
  }
  lappend touched $check $check_n
  puts $report "link $link: $cells; [llength $accept_loads] loads to accept, [llength $reject_loads] to its complement"
}

# The inverted bit to the receivers, from a buffer beside the flop. The loads that a net of
# the tree serves directly lie with its driver within 80 um (half-perimeter) and are at most
# ten, so that a BUFx2 drives them well within the slew limit. Larger sets are cut in two
# across their longer side, and a half that does not fit beside the loads already taken
# gets a buffer of its own at its centroid, reached by a net of its own.
set span_limit [expr {80 * $dbu}]
set pin_limit 10
proc span {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc fits {at sinks} {
  global span_limit pin_limit
  set points [list $at]
  foreach sink $sinks {
    lappend points [lindex $sink 1]
  }
  return [expr {[llength $sinks] <= $pin_limit && [span $points] <= $span_limit}]
}

proc build_tree {net at sinks} {
  global branch report name
  if {[fits $at $sinks]} {
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      connect [$iterm getInst] [[$iterm getMTerm] getName] $net
    }
    return
  }
  set xs [lmap sink $sinks {lindex $sink 1 0}]
  set ys [lmap sink $sinks {lindex $sink 1 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $sinks]
  set middle [expr {[llength $sorted] / 2}]
  set direct {}
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    if {[fits $at [concat $direct $half]]} {
      lappend direct {*}$half
      continue
    }
    set points [lmap sink $half {lindex $sink 1}]
    set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    lassign [take_spares $centre {buf} "bit branch $branch"] buffer
    set branch_net [new_net ${name}_n_branch_$branch]
    connect $buffer A $net
    connect $buffer Y $branch_net
    puts $report "bit branch $branch: [$buffer getName] to [llength $half] pins"
    incr branch
    build_tree $branch_net [center $buffer] $half
  }
  foreach sink $direct {
    set iterm [lindex $sink 0]
    connect [$iterm getInst] [[$iterm getMTerm] getName] $net
  }
}

set branch 0
set sinks [lmap iterm $bit_loads {list $iterm [center [$iterm getInst]]}]
set root $root_buffer
set root_net [new_net ${name}_n_root]
connect $root A $pass_n
connect $root Y $root_net
build_tree $root_net [center $root] $sinks
puts $report "bit: [$root getName] beside the flop, $branch buffered branches"

# Afterwards the raw check reaches only the error event and the new gates.
dict for {link edit} $receivers {
  if {$link eq $leave_out} {
    continue
  }
  lassign $edit check check_n error_gate
  foreach load [tree_loads $check] {
    set inst [[lindex $load 0] getInst]
    if {$inst ne $error_gate && ![string match spare_* [$inst getName]]} {
      error "link $link: [$inst getName] still reads the raw check"
    }
  }
}

# The revision code's bit 0 moves to its tie-high.
if {$revision} {
  $revision_net setDoNotTouch 0
  foreach inst [list $revision_low $revision_high] {
    dict set kept [$inst getName] $inst
    $inst setDoNotTouch 0
  }
  # The two cells swap nets, so the tie-low keeps an output net of its own, as the tie-high
  # had. A cell with no net at all would leave the written netlist with an empty instance.
  [$revision_low findITerm L] disconnect
  if {$open_net eq "NULL"} {
    set open_net [new_net ${name}_revision_open]
  } else {
    [$revision_high findITerm H] disconnect
  }
  connect $revision_high H $revision_net
  connect $revision_low L $open_net
  puts $report "revision bit 0: [$revision_net getName] moved from [$revision_low getName]/L to [$revision_high getName]/H"
} else {
  puts $report "revision bit 0: left on [$revision_low getName]/L"
}

# Every cell that was dont_touch stays so, used spares and revision cells among them.
dict for {inst_name inst} $kept {
  $inst setDoNotTouch 1
}
set used_list [open $out_dir/rev1_spares_used.txt w]
foreach inst [lsort -dictionary [lmap inst $used {$inst getName}]] {
  puts $used_list $inst
}
close $used_list
puts $report "spares used: [llength $used]"

# ROUTE
# Only the touched nets lose their wires. Nothing is placed, so fillers and taps stay.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set rerouted [open $out_dir/rev1_nets.txt w]
foreach net [lsort -dictionary [lmap net $touched {$net getName}]] {
  puts $rerouted $net
}
close $rerouted
puts $report "nets taken up: [llength $touched]"
if {!$unrouted} {
  global_route -end_incremental -verbose
  detailed_route -output_drc $out_dir/rev1_drc.rpt -verbose 1
  set stream [open $out_dir/rev1_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  if {$markers} {
    error "detailed route left $markers violations ($out_dir/rev1_drc.rpt)"
  }
}
close $report

# OUTPUTS
global_connect
check_placement -verbose
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out_dir/rev1.odb
write_def $out_dir/rev1.def
write_verilog -remove_cells $physical $out_dir/rev1.v
