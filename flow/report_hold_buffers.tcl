source [file join [file dirname [info script]] settings.tcl]
set previous_stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set hold_dir [expr {[info exists ::env(FLOW_HOLD_BUFFERS_OUT)] ? $::env(FLOW_HOLD_BUFFERS_OUT) : "build/hold/$design"}]
set sdc_shift [expr {[info exists ::env(FLOW_SDC_SHIFT)] ? $::env(FLOW_SDC_SHIFT) : "constraints/yapok_fe.shift.sdc"}]

# The stage's own extraction serves both corners unless a folder of
# per-corner files (SS.spef, FF.spef) is given. Before detailed routing the
# global route's estimate stands in.
if {[info exists ::env(FLOW_HOLD_SPEF_DIR)] && $::env(FLOW_HOLD_SPEF_DIR) ne ""} {
  set spef [dict create slow $::env(FLOW_HOLD_SPEF_DIR)/SS.spef fast $::env(FLOW_HOLD_SPEF_DIR)/FF.spef]
} elseif {$previous_stage in {cts grt}} {
  set spef [dict create]
} else {
  set spef [dict create slow $out_dir/$previous_stage.spef fast $out_dir/$previous_stage.spef]
}
foreach file [list $out_dir/$previous_stage.odb {*}[dict values $spef] $sdc_shift] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "hold buffers: no $file"
  }
}
file mkdir $hold_dir

set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
if {[dict size $spef] == 0} {
  estimate_parasitics [expr {$previous_stage eq "grt" ? "-global_routing" : "-placement"}]
}
if {[info commands mean_clock_arrival] eq ""} {
  error "hold buffers: the SDC defined no mean_clock_arrival, which port skew counts from"
}

set block [ord::get_db_block]
set started [clock seconds]

# INVENTORY
array set hold {}
set other_hb [dict create]
set other_named [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set named [regexp {^(port_)?hold} [plain_name $name]]
  if {[string match HB* $master]} {
    if {$named} {
      set hold($name) $inst
    } else {
      regexp {^[A-Za-z_]+} [plain_name $name] prefix
      dict incr other_hb "$prefix* $master"
    }
  } elseif {$named} {
    dict incr other_named "[plain_name $name] $master"
  }
}
if {[array size hold] == 0} {
  error "hold buffers: no HB cell named hold* or port_hold* in $out_dir/$previous_stage.odb"
}
puts "hold buffers: [array size hold] found"

# CHAINS
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

proc is_hold {iterm} {
  return [info exists ::hold([[$iterm getInst] getName])]
}

# The start behind a chain, followed back through plain buffers (the ECO's
# port_in buffers among them) so that a port behind them is still seen.
proc chain_start {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    lassign [net_driver $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object]
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  set master [[$inst getMaster] getName]
  if {$master eq $::sram_master} {
    return [list sram [$inst getName]]
  }
  if {[is_flop $master]} {
    return [list flop [$inst getName]]
  }
  return [list logic [$inst getName]]
}

array set children {}
array set buffer_sinks {}
array set depth_of {}
set heads {}
set sinks [dict create]
foreach name [array names hold] {
  set input [[$hold($name) findITerm A] getNet]
  if {$input eq "NULL"} {
    error "hold buffers: $name has no input net"
  }
  lassign [net_driver $input] kind object
  if {$kind eq "pin" && [is_hold $object]} {
    continue
  }
  lappend heads $name
  set start [chain_start $input]
  set stack [list [list $name 1]]
  while {[llength $stack]} {
    lassign [lindex $stack end] buffer depth
    set stack [lrange $stack 0 end-1]
    set depth_of($buffer) $depth
    set children($buffer) {}
    set buffer_sinks($buffer) {}
    set output [[$hold($buffer) findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [[$iterm getInst] getName]
      if {[info exists hold($load)]} {
        lappend children($buffer) $load
        lappend stack [list $load [expr {$depth + 1}]]
        continue
      }
      set sink "$load/[[$iterm getMTerm] getName]"
      lappend buffer_sinks($buffer) $sink
      dict set sinks $sink [dict create kind pin inst $load pin [[$iterm getMTerm] getName] \
        master [[[$iterm getInst] getMaster] getName] depth $depth head $name start $start]
    }
    foreach bterm [$output getBTerms] {
      set sink [$bterm getName]
      lappend buffer_sinks($buffer) $sink
      dict set sinks $sink [dict create kind port inst "" pin $sink master "" depth $depth head $name start $start]
    }
  }
}
set walked [array size depth_of]
if {$walked != [array size hold]} {
  error "hold buffers: $walked of [array size hold] reached from chain heads, the rest lie in loops"
}
puts "hold buffers: [llength $heads] chains, [dict size $sinks] endpoint pins"

# PIN ROLES
proc port_group {name} {
  foreach {pattern group} {im_* im_* om_credit* om_credit reg_* reg_* scan_* scan_*} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return [regsub {\[.*$} $name ""]
}

proc pin_role {master pin} {
  if {$master eq $::sram_master} {
    return sram
  }
  if {[is_flop $master]} {
    switch -- $pin {
      D { return data }
      SI { return scan_in }
      SE { return scan_enable }
      CLK { return clock }
      RESET - SET - RESETN - SETN { return reset }
      default { return "flop_$pin" }
    }
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return logic
}

# Class of an endpoint from its role and the kind of start behind it.
proc endpoint_class {role start_kind} {
  switch -- $role {
    sram { return d }
    scan_in {
      if {$start_kind eq "flop"} { return a }
      if {$start_kind eq "port"} { return b }
      return "e scan input fed from $start_kind"
    }
    data {
      if {$start_kind eq "port"} { return b }
      return c
    }
    scan_enable { return "e scan enable pin" }
    clock { return "e register clock pin" }
    reset { return "e register reset pin" }
    clock_gate { return "e clock-gate enable" }
    default { return "e $role" }
  }
}

# TIMING
proc sink_object {sink} {
  if {[dict get $::sinks $sink kind] eq "port"} {
    return [get_ports $sink]
  }
  return [get_pins $sink]
}

# Worst hold path through an endpoint pin, with the delay from the chain's
# first input to the first pin past it.
proc time_sink {sink scene} {
  set object [sink_object $sink]
  set role [dict get $::sinks $sink role]
  if {$role eq "logic" || $role eq "clock_gate"} {
    set paths [find_timing_paths -path_delay min -scene $scene -through $object]
  } else {
    set paths [find_timing_paths -path_delay min -scene $scene -to $object]
  }
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set chain_in ""
  set chain_out ""
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set inst [regsub {/[^/]+$} $name ""]
    set arrival [get_property $point arrival]
    if {[info exists ::hold($inst)]} {
      if {$chain_in eq ""} {
        set chain_in $arrival
      }
    } elseif {$chain_in ne "" && $chain_out eq ""} {
      set chain_out $arrival
    }
  }
  if {$chain_in eq "" || $chain_out eq ""} {
    error "hold buffers: the worst $scene path to $sink does not pass its chain"
  }
  set target [$path target_clk]
  return [dict create slack [get_property $path slack] chain [expr {$chain_out - $chain_in}] \
    endpoint [get_full_name [$path pin]] startpoint [get_full_name [get_property $path startpoint]] \
    launch [get_property [lindex $points 0] arrival] \
    capture [expr {1e12 * ([$path target_clk_arrival] + [$path crpr])}] \
    clock [expr {[catch {get_name $target} name] ? "" : $name}]]
}

# Early and late rising clock arrival at a clock pin, at FF.
array set arrival_cache {}
proc clock_arrival {pin_name} {
  if {[info exists ::arrival_cache($pin_name)]} {
    return $::arrival_cache($pin_name)
  }
  with_output_to_variable text [list report_arrival -scene fast -digits 3 [get_pins $pin_name]]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "hold buffers: no rising clock arrival at $pin_name in: $text"
  }
  set ::arrival_cache($pin_name) [list $early $late]
  return $::arrival_cache($pin_name)
}
proc clock_mid {pin_name} {
  lassign [clock_arrival $pin_name] early late
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    return ""
  }
  set master [[$inst getMaster] getName]
  set pin [expr {$master eq $::sram_master ? $::sram_clock_pin : "CLK"}]
  if {[$inst findITerm $pin] eq "NULL"} {
    return ""
  }
  return "$inst_name/$pin"
}

proc leaf_of {inst_name} {
  set pin [clock_pin $inst_name]
  if {$pin eq ""} {
    return ""
  }
  set net [[[$::block findInst $inst_name] findITerm [lindex [split $pin /] end]] getNet]
  lassign [net_driver $net] kind object
  return [expr {$kind eq "pin" ? [[$object getInst] getName] : $kind}]
}

set views {func_fast func_slow shift_fast shift_slow}
set view_label [dict create func_fast "func FF" func_slow "func SS" shift_fast "shift FF" shift_slow "shift SS"]
array set timing {}

dict for {sink info} $sinks {
  dict set sinks $sink role [expr {[dict get $info kind] eq "port" ? "output" : \
    [pin_role [dict get $info master] [dict get $info pin]]}]
}
foreach scene {fast slow} {
  dict for {sink info} $sinks {
    set result [time_sink $sink $scene]
    if {[llength $result]} {
      set timing($sink,func_$scene) $result
    }
  }
}
puts "hold buffers: functional timing done after [expr {[clock seconds] - $started}] s"

# Scan links are timed again in shift. The functional constraints are dropped
# when the mode is named.
set fast_means [dict create clk_core [mean_clock_arrival clk_core fast] clk_reg [mean_clock_arrival clk_reg fast]]
set_mode shift
read_sdc $sdc_shift
set shift_timed 0
set shift_sinks 0
foreach scene {fast slow} {
  dict for {sink info} $sinks {
    if {[dict get $info role] ne "scan_in"} {
      continue
    }
    incr shift_sinks
    set result [time_sink $sink $scene]
    if {[llength $result]} {
      set timing($sink,shift_$scene) $result
      incr shift_timed
    }
  }
}
if {$shift_sinks > 0 && $shift_timed == 0} {
  error "hold buffers: no scan input is timed in shift mode"
}
puts "hold buffers: shift timing done after [expr {[clock seconds] - $started}] s"

# ENDPOINT CLASSES
# A pin inside logic takes the class of the endpoint of its worst path.
set untimed 0
dict for {sink info} $sinks {
  set start_kind [lindex [dict get $info start] 0]
  set worst ""
  foreach view $views {
    if {[info exists timing($sink,$view)] &&
        ($worst eq "" || [dict get $timing($sink,$view) slack] < [dict get $timing($sink,$worst) slack])} {
      set worst $view
    }
  }
  dict set sinks $sink worst $worst
  set role [dict get $info role]
  if {$worst eq ""} {
    incr untimed
  }
  if {$role eq "output"} {
    set class "e output port [port_group $sink]"
  } elseif {$role eq "logic" || $role eq "clock_gate"} {
    if {$worst eq ""} {
      set class "e untimed [expr {$role eq "logic" ? "logic input" : "clock-gate enable"}]"
    } else {
      set endpoint [dict get $timing($sink,$worst) endpoint]
      set end_inst [regsub {/[^/]+$} $endpoint ""]
      set end_object [$block findInst $end_inst]
      if {$end_object eq "NULL"} {
        set class "e logic to output port [port_group $endpoint]"
      } else {
        set end_role [pin_role [[$end_object getMaster] getName] [lindex [split $endpoint /] end]]
        set start_point [dict get $timing($sink,$worst) startpoint]
        set kind [expr {[string first / $start_point] < 0 ? "port" : $start_kind}]
        set class [endpoint_class $end_role $kind]
        if {$role eq "clock_gate" && [string index $class 0] ne "e"} {
          set class "e clock-gate enable"
        }
      }
    }
  } else {
    # A chain behind logic still serves a port input when its worst path starts at a port.
    if {$worst ne "" && [string first / [dict get $timing($sink,$worst) startpoint]] < 0} {
      set start_kind port
    }
    set class [endpoint_class $role $start_kind]
    if {[string match "e scan input fed from logic" $class]} {
      set start_inst [$block findInst [lindex [dict get $info start] 1]]
      append class " ([regsub {_ASAP7.*$} [[$start_inst getMaster] getName] ""])"
    }
  }
  dict set sinks $sink class $class
}

proc sink_slack {sink} {
  set worst [dict get $::sinks $sink worst]
  return [expr {$worst eq "" ? 1e9 : [dict get $::timing($sink,$worst) slack]}]
}

# BUFFER CLASSES
# Every endpoint downstream of a buffer, and the class of the worst of them.
array set reach {}
proc reached {buffer} {
  if {[info exists ::reach($buffer)]} {
    return $::reach($buffer)
  }
  set all $::buffer_sinks($buffer)
  foreach child $::children($buffer) {
    lappend all {*}[reached $child]
  }
  set ::reach($buffer) $all
  return $all
}

array set buffer_class {}
array set buffer_worst {}
set shared 0
set shared_mix [dict create]
foreach buffer [array names hold] {
  set reached [reached $buffer]
  if {![llength $reached]} {
    set buffer_class($buffer) "e no load"
    set buffer_worst($buffer) ""
    continue
  }
  set worst [lindex $reached 0]
  set classes {}
  foreach sink $reached {
    lappend classes [string index [dict get $sinks $sink class] 0]
    if {[sink_slack $sink] < [sink_slack $worst]} {
      set worst $sink
    }
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] > 1} {
    incr shared
    dict incr shared_mix [join $classes +]
  }
  set buffer_class($buffer) [dict get $sinks $worst class]
  set buffer_worst($buffer) $worst
}
foreach buffer [array names hold] {
  if {$buffer_class($buffer) eq ""} {
    error "hold buffers: $buffer has no class"
  }
}

# FIGURES
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}
proc fmt {value {digits 1}} {
  return [expr {$value eq "" ? "n/a" : [format "%.${digits}f" $value]}]
}
proc unit_name {inst_name} {
  lassign [unit_key $inst_name] unit link
  return [expr {$unit eq "" ? [lindex [split [plain_name $inst_name] .] 0] : $unit}]
}

set class_names [dict create a "scan data inputs" b "port input paths" c "register to register" d "SRAM input pins"]
set class_buffers [dict create]
set class_sinks [dict create]
foreach buffer [array names hold] {
  dict lappend class_buffers [string index $buffer_class($buffer) 0] $buffer
}
dict for {sink info} $sinks {
  dict lappend class_sinks [string index [dict get $info class] 0] $sink
}

set total [array size hold]
set counted 0
foreach key {a b c d e} {
  incr counted [llength [expr {[dict exists $class_buffers $key] ? [dict get $class_buffers $key] : {}}]]
}
if {$counted != $total} {
  error "hold buffers: the classes hold $counted buffers, against $total found"
}

set rows {}
set notes {}
set needs_rows {}
foreach key {a b c d e} {
  set buffers [expr {[dict exists $class_buffers $key] ? [dict get $class_buffers $key] : {}}]
  set class_pins [expr {[dict exists $class_sinks $key] ? [dict get $class_sinks $key] : {}}]
  set area 0.0
  set mix [dict create HB1 0 HB2 0 HB3 0 HB4 0]
  foreach buffer $buffers {
    set master [$hold($buffer) getMaster]
    set area [expr {$area + [master_area $master]}]
    regexp {^(HB\d)} [$master getName] -> size
    dict incr mix $size
  }
  set slacks {}
  set skews {}
  set check_skews {}
  set derates {}
  set surplus [dict create needed 0 margin 0 surplus 0]
  set worst_sink ""
  set needed [dict create]
  set timed [dict create]
  foreach sink $class_pins {
    set worst [dict get $sinks $sink worst]
    if {$worst eq ""} {
      continue
    }
    lappend slacks [sink_slack $sink]
    set left [expr {[sink_slack $sink] - [dict get $timing($sink,$worst) chain]}]
    dict incr surplus [expr {$left < 0 ? "needed" : ($left < $hold_margin ? "margin" : "surplus")}]
    if {$worst_sink eq "" || [sink_slack $sink] < [sink_slack $worst_sink]} {
      set worst_sink $sink
    }
    foreach view $views {
      if {[info exists timing($sink,$view)]} {
        dict incr timed $view
        set result $timing($sink,$view)
        if {[dict get $result slack] - [dict get $result chain] < 0} {
          dict incr needed $view
        }
      }
    }
    set view [expr {[info exists timing($sink,func_fast)] ? "func_fast" : "shift_fast"}]
    if {![info exists timing($sink,$view)]} {
      continue
    }
    set result $timing($sink,$view)
    set capture_pin [clock_pin [regsub {/[^/]+$} [dict get $result endpoint] ""]]
    if {$capture_pin eq ""} {
      continue
    }
    set start_point [dict get $result startpoint]
    if {[string first / $start_point] < 0} {
      set clock [dict get $result clock]
      if {![dict exists $fast_means $clock]} {
        continue
      }
      set launch [dict get $fast_means $clock]
      set launch_check [dict get $result launch]
    } else {
      set launch_pin [clock_pin [regsub {/[^/]+$} $start_point ""]]
      if {$launch_pin eq ""} {
        continue
      }
      set launch [clock_mid $launch_pin]
      set launch_check [lindex [clock_arrival $launch_pin] 0]
    }
    set skew [expr {[clock_mid $capture_pin] - $launch}]
    lappend skews $skew
    lappend check_skews [expr {[dict get $result capture] - $launch_check}]
    lappend derates [expr {[dict get $result capture] - $launch_check - $skew}]
  }
  set needs {}
  set needs_detail {}
  foreach view $views {
    if {[dict exists $timed $view]} {
      set count [expr {[dict exists $needed $view] ? [dict get $needed $view] : 0}]
      lappend needs_detail "[dict get $view_label $view] [format %d/%d $count [dict get $timed $view]]"
      if {$count} {
        lappend needs "[dict get $view_label $view] $count"
      }
    }
  }
  set worst_chain ""
  set worst_view ""
  if {$worst_sink ne ""} {
    set worst_view [dict get $sinks $worst_sink worst]
    set worst_chain [dict get $timing($worst_sink,$worst_view) chain]
  }
  set skew_sorted [lsort -real $skews]
  lappend rows [list $key [llength $buffers] [llength $class_pins] [format %.2f $area] \
    {*}[dict values $mix] [fmt [median $slacks]] [fmt [expr {[llength $slacks] ? [lindex [lsort -real $slacks] 0] : ""}]] \
    [fmt $worst_chain] [fmt [median $skews]] \
    [expr {[llength $skews] ? "[fmt [lindex $skew_sorted 0]]..[fmt [lindex $skew_sorted end]]" : "n/a"}] \
    [fmt [median $check_skews]] [fmt [median $derates]]]
  lappend needs_rows [list $key [expr {[llength $needs] ? [join $needs ", "] : "none"}] [join $needs_detail ", "] \
    [expr {$worst_sink eq "" ? "n/a" : "$worst_sink ([dict get $view_label $worst_view])"}] \
    [expr {[llength $class_pins] - [llength $slacks]}] [dict values $surplus]]
}

# CLASS A: LINKS BY CLOCK LEAF
# Every scan link in the layout, found back through its hold cells.
set links [dict create same 0 different 0]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [set net [$si getNet]] eq "NULL"} {
    continue
  }
  for {set step 0} {$step < 64} {incr step} {
    lassign [net_driver $net] kind object
    if {$kind ne "pin" || ![is_hold $object]} {
      break
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  if {$kind ne "pin" || ![is_flop [[[$object getInst] getMaster] getName]]} {
    continue
  }
  set launch [[$object getInst] getName]
  dict incr links [expr {[leaf_of $launch] eq [leaf_of [$inst getName]] ? "same" : "different"}]
}
set link_buffers [dict create same 0 different 0]
set link_pins [dict create same 0 different 0]
set link_sinks [expr {[dict exists $class_sinks a] ? [dict get $class_sinks a] : {}}]
foreach sink $link_sinks {
  set launch [lindex [dict get $sinks $sink start] 1]
  set kind [expr {[leaf_of $launch] eq [leaf_of [dict get $sinks $sink inst]] ? "same" : "different"}]
  dict set sinks $sink leaf $kind
  dict incr link_pins $kind
}
foreach buffer [expr {[dict exists $class_buffers a] ? [dict get $class_buffers a] : {}}] {
  dict incr link_buffers [dict get $sinks $buffer_worst($buffer) leaf]
}

# CLASS B: PORT GROUPS
set port_stats [dict create]
foreach sink [expr {[dict exists $class_sinks b] ? [dict get $class_sinks b] : {}}] {
  set start [dict get $sinks $sink start]
  if {[lindex $start 0] eq "port" || [dict get $sinks $sink worst] eq ""} {
    set group [port_group [lindex $start 1]]
  } else {
    set group [port_group [dict get $timing($sink,[dict get $sinks $sink worst]) startpoint]]
  }
  dict set sinks $sink group $group
  dict lappend port_stats $group [dict get $sinks $sink depth]
}
set group_buffers [dict create]
foreach buffer [expr {[dict exists $class_buffers b] ? [dict get $class_buffers b] : {}}] {
  dict incr group_buffers [dict get $sinks $buffer_worst($buffer) group]
}

# CLASS C: UNIT PAIRS
set pairs [dict create]
set pair_leaf [dict create same 0 different 0]
foreach buffer [expr {[dict exists $class_buffers c] ? [dict get $class_buffers c] : {}}] {
  set sink $buffer_worst($buffer)
  set view [dict get $sinks $sink worst]
  if {$view eq ""} {
    set launch [lindex [dict get $sinks $sink start] 1]
    set capture [dict get $sinks $sink inst]
  } else {
    set launch [regsub {/[^/]+$} [dict get $timing($sink,$view) startpoint] ""]
    set capture [regsub {/[^/]+$} [dict get $timing($sink,$view) endpoint] ""]
  }
  dict incr pairs "[unit_name $launch] -> [unit_name $capture]"
  dict incr pair_leaf [expr {[leaf_of $launch] eq [leaf_of $capture] ? "same" : "different"}]
}

# CLASS D AND E: PINS AND NAMES
set sram_pins [dict create]
foreach buffer [expr {[dict exists $class_buffers d] ? [dict get $class_buffers d] : {}}] {
  set sink $buffer_worst($buffer)
  set view [dict get $sinks $sink worst]
  set pin [expr {$view eq "" ? [dict get $sinks $sink pin] : [lindex [split [dict get $timing($sink,$view) endpoint] /] end]}]
  dict incr sram_pins [regsub {\[.*$} $pin ""]
}
set other_kinds [dict create]
foreach buffer [expr {[dict exists $class_buffers e] ? [dict get $class_buffers e] : {}}] {
  dict incr other_kinds [string range $buffer_class($buffer) 2 end]
}

# REPORT
set report [open $hold_dir/hold_buffers.txt w]
puts $report "Hold buffers of $design, stage $previous_stage ($out_dir/$previous_stage.odb)"
if {[dict size $spef] == 0} {
  puts $report "Parasitics: estimated at $previous_stage"
} else {
  puts $report "Parasitics: slow [dict get $spef slow], fast [dict get $spef fast]"
}
puts $report "Constraints: $sdc_func for every endpoint, $sdc_shift again for scan inputs"
puts $report ""
puts $report "Hold buffers (HB* named hold* or port_hold*): $total in [llength $heads] chains, [dict size $sinks] endpoint pins"
set port_hold 0
foreach buffer [array names hold] {
  if {[string match port_hold* [plain_name $buffer]]} {
    incr port_hold
  }
}
puts $report "  port_hold* $port_hold, hold* [expr {$total - $port_hold}]"
puts $report "Shared buffers (endpoints in more than one class, counted at their worst endpoint): $shared"
dict for {mix count} $shared_mix {
  puts $report "  $mix: $count"
}
puts $report "Endpoint pins without a timed hold path in any view: $untimed"
puts $report ""
puts $report "Slack and chain delay in ps. Chain is the delay from the first hold cell input to the pin past the"
puts $report "last one, on the worst path of the class. Skew is capture minus launch clock arrival at FF, each"
puts $report "midway between early and late (port launch: mean arrival of the capture clock's registers)."
puts $report "Check skew is the same as the FF hold check sees it (late capture, early launch, CRPR credited),"
puts $report "and derate is check skew less skew. Medians over the endpoints of the class."
puts $report ""
set header [list class buffers ends area_um2 HB1 HB2 HB3 HB4 slack_med slack_worst chain_worst skew_med skew_range check_skew derate]
set format "%-5s %7s %6s %9s %5s %5s %5s %5s %9s %11s %11s %8s %15s %10s %6s"
puts $report [format $format {*}$header]
foreach row $rows {
  puts $report [format $format {*}$row]
}
puts $report [format "%-5s %7d" total $counted]
puts $report ""
puts $report "Classes: a [dict get $class_names a], b [dict get $class_names b], c [dict get $class_names c],"
puts $report "d [dict get $class_names d], e other endpoints (named below)."
puts $report ""
puts $report "Needed where slack less the chain delay is negative (endpoints needing / timed):"
foreach row $needs_rows {
  lassign $row key needs detail worst untimed_pins split
  puts $report "  $key: $needs"
  puts $report "     $detail"
  puts $report "     worst endpoint $worst, untimed endpoints $untimed_pins"
  puts $report "     at the worst view, slack less chain: [lindex $split 0] under 0, [lindex $split 1] in 0 to $hold_margin ps, [lindex $split 2] at $hold_margin ps or more"
}
puts $report ""
puts $report "a. Scan links, launch and capture flop on the same clock leaf buffer or on different ones:"
puts $report [format "  %-10s %12s %14s %12s" leaf "all links" "buffered pins" "hold cells"]
foreach kind {same different} {
  puts $report [format "  %-10s %12d %14d %12d" $kind [dict get $links $kind] [dict get $link_pins $kind] [dict get $link_buffers $kind]]
}
puts $report ""
puts $report "b. Port inputs by port group (hold cells per endpoint pin):"
puts $report [format "  %-10s %8s %6s %6s %6s %6s" group buffers pins mean median max]
dict for {group depths} $port_stats {
  puts $report [format "  %-10s %8d %6d %6.2f %6s %6d" $group \
    [expr {[dict exists $group_buffers $group] ? [dict get $group_buffers $group] : 0}] [llength $depths] \
    [expr {double([tcl::mathop::+ {*}$depths]) / [llength $depths]}] [fmt [median $depths]] \
    [tcl::mathfunc::max {*}$depths]]
}
puts $report ""
puts $report "c. Register to register, launch and capture unit of the worst path (top 10 by hold cells):"
foreach {pair count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $pairs] 0 19] {
  puts $report [format "  %6d  %s" $count $pair]
}
puts $report "  hold cells on paths within one clock leaf [dict get $pair_leaf same], across leaves [dict get $pair_leaf different]"
puts $report ""
puts $report "d. SRAM input pins (hold cells by pin):"
dict for {pin count} $sram_pins {
  puts $report [format "  %6d  %s" $count $pin]
}
puts $report ""
puts $report "e. Other endpoints:"
dict for {kind count} $other_kinds {
  puts $report [format "  %6d  %s" $count $kind]
}
puts $report ""
puts $report "HB cells outside the hold buffers (by name prefix and cell):"
dict for {key count} $other_hb {
  puts $report [format "  %6d  %s" $count $key]
}
puts $report "Other cells named hold*: [dict size $other_named]"
dict for {key count} $other_named {
  puts $report "  $key"
}
close $report

# One line a buffer, for the layout's recovery work.
set table [open $hold_dir/hold_buffers.tsv w]
puts $table [join {buffer cell class depth worst_endpoint view slack chain} \t]
foreach buffer [lsort [array names hold]] {
  set sink $buffer_worst($buffer)
  set view [expr {$sink eq "" ? "" : [dict get $sinks $sink worst]}]
  set slack [expr {$view eq "" ? "" : [fmt [dict get $timing($sink,$view) slack] 2]}]
  set chain [expr {$view eq "" ? "" : [fmt [dict get $timing($sink,$view) chain] 2]}]
  puts $table [join [list $buffer [[$hold($buffer) getMaster] getName] $buffer_class($buffer) $depth_of($buffer) \
    $sink [expr {$view eq "" ? "" : [dict get $view_label $view]}] $slack $chain] \t]
}
close $table
puts "hold buffers: $total in $hold_dir/hold_buffers.txt after [expr {[clock seconds] - $started}] s"
