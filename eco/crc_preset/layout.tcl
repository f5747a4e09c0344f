# Reads route 12 (the final revision's ECO stage) from FLOW_OUT and writes the
# preset ECO to CRC_PRESET_OUT.
set previous_stage eco
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. flow load_corners.tcl]
source [file join [file dirname [info script]] .. .. flow units.tcl]

set start_dir $out_dir
set out_dir $::env(CRC_PRESET_OUT)
file mkdir $out_dir
set leave_out [expr {[info exists ::env(CRC_PRESET_LEAVE_OUT)] ? $::env(CRC_PRESET_LEAVE_OUT) : ""}]
set unrouted [expr {[info exists ::env(CRC_PRESET_UNROUTED)] && $::env(CRC_PRESET_UNROUTED)}]

set block [ord::get_db_block]
set links 10
set xor_master XOR2x1_ASAP7_75t_R

foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/eco.spef
}

# PRESET CONSTANT
# The CRC is linear in the preset and the data, so a preset of 0xFF changes the
# remainder of beat 0 by a constant: the CRC of 0xFF followed by the other 15
# zero bytes of the beat, under the old preset of zero.
proc crc8_bytes {bytes} {
  set crc 0
  foreach byte $bytes {
    for {set bit 7} {$bit >= 0} {incr bit -1} {
      set feedback [expr {(($crc >> 7) ^ ($byte >> $bit)) & 1}]
      set crc [expr {(($crc << 1) & 0xff) ^ ($feedback ? 0x07 : 0)}]
    }
  }
  return $crc
}
set preset_bits {}
set preset_offset [crc8_bytes [concat 0xff [lrepeat 15 0]]]
for {set bit 0} {$bit < 8} {incr bit} {
  if {($preset_offset >> $bit) & 1} {
    lappend preset_bits $bit
  }
}
puts [format "eco: beat-0 offset 0x%02X, partial bits %s" $preset_offset $preset_bits]

# EDIT POINTS
# Each bit of the partial remainder is loaded through a hold mux, whose inputs
# are the enable (shared by the link's eight bits), the flop's own output and
# the new remainder bit. The offset is added on that last input, so the check
# at the last beat keeps its path. Beat 0 is decoded once in each link to mask
# the partial remainder out of the first byte: that net, found on the flops'
# other loads, drives the new gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A net followed back through buffers and inverters, which repair adds freely.
proc root_of {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(INV|BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc link_edit {block link} {
  set mux_inputs {}
  set candidates {}
  set edits {}
  for {set bit 0} {$bit < 8} {incr bit} {
    set name "g_link\[$link\].u_rx.g_crc.u_crc.partial\[$bit\]\$_DFFE_PP_"
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "link $link: no flop $name"
    }
    set d_net [[$flop findITerm D] getNet]
    set state [[$flop findITerm QN] getNet]
    set mux_out [driver_of $d_net]
    if {$mux_out eq ""} {
      error "link $link: bit $bit has no driver on its D net"
    }
    set mux [$mux_out getInst]

    # Gates that mask the partial remainder out of beat 0, found through any
    # buffers on the flop's output. With the flop's inverted output on one input,
    # only an OR or NOR gate computes that mask, and then its other input is the
    # beat-0 decode itself, not its inverse.
    set copies [list $state]
    set fold {}
    for {set index 0} {$index < [llength $copies]} {incr index} {
      set copy [lindex $copies $index]
      foreach iterm [$copy getITerms] {
        set load [$iterm getInst]
        if {$load eq $flop || $load eq $mux || ![$iterm isInputSignal]} {
          continue
        }
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend copies [[$load findITerm Y] getNet]
        } elseif {[regexp {^N?OR2x} $master]} {
          lappend fold [lsearch -all -inline -not -exact [input_nets $load] $copy]
        }
      }
    }
    lappend candidates [lsort -unique [concat {*}$fold]]
    lappend mux_inputs [list $bit $mux $state]
  }

  # The enable and its inverse reach several muxes; a remainder bit reaches one.
  set uses [dict create]
  foreach entry $mux_inputs {
    foreach net [lsort -unique [lmap net [input_nets [lindex $entry 1]] {root_of $net}]] {
      dict incr uses $net
    }
  }
  set common [dict keys [dict filter $uses script {net count} {expr {$count > 1}}]]
  set beat0 [lindex $candidates 0]
  foreach nets [lrange $candidates 1 end] {
    set beat0 [lmap net $beat0 {expr {$net in $nets ? $net : [continue]}}]
  }
  if {[llength $beat0] != 1} {
    error "link $link: [llength $beat0] nets could be the beat-0 decode"
  }

  foreach entry $mux_inputs {
    lassign $entry bit mux state
    set data {}
    foreach iterm [$mux getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[root_of $net] ni $common && [root_of $net] ne $state} {
        lappend data $iterm
      }
    }
    if {[llength $data] != 1} {
      error "link $link: bit $bit mux [$mux getName] has [llength $data] data inputs"
    }

    # Repair may have split the mux, gating the remainder with the enable in a
    # gate of its own first. The edit then goes on that gate's remainder input,
    # so that the hold path still forces the result.
    set pin [lindex $data 0]
    while {[llength [[$pin getNet] getITerms]] == 2} {
      set gate [[driver_of [$pin getNet]] getInst]
      set inputs {}
      set gated 0
      foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[root_of [$iterm getNet]] in $common} {
          incr gated
        } else {
          lappend inputs $iterm
        }
      }
      if {$gated != 1 || [llength $inputs] != 1} {
        break
      }
      set pin [lindex $inputs 0]
    }
    lappend edits [list $bit $pin]
  }
  return [list [lindex $beat0 0] $edits]
}

# BEFORE
set report [open $out_dir/preset_eco.txt w]
puts $report [format "before: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
  [expr {[worst_slack -max -scene slow] / 1000.0}] [expr {[worst_slack -min -scene fast] / 1000.0}]]

# EDIT
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
global_route -start_incremental

set xor [[ord::get_db] findMaster $xor_master]
set added {}
set beside [dict create]
set touched {}
for {set link 0} {$link < $links} {incr link} {
  lassign [link_edit $block $link] beat0 edits
  puts $report "link $link: beat-0 decode [$beat0 getName], driven by [[[driver_of $beat0] getInst] getName]"
  if {$link eq $leave_out} {
    puts $report "link $link: left out"
    continue
  }
  lappend touched $beat0
  foreach edit $edits {
    lassign $edit bit pin
    if {$bit ni $preset_bits} {
      continue
    }
    set mux [$pin getInst]
    set data [$pin getNet]
    set name crc_preset_${link}_$bit
    set gate [odb::dbInst_create $block $xor $name]
    set out [odb::dbNet_create $block ${name}_data]
    $pin disconnect
    $pin connect $out
    [$gate findITerm A] connect $data
    [$gate findITerm B] connect $beat0
    [$gate findITerm Y] connect $out

    # Start at the mux, which the new net joins with its shortest wire
    set box [$mux getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    lappend added $gate
    dict set beside $gate $mux
    lappend touched $data $out
    puts $report [format "link %d bit %d: %s %s -> %s/%s (%s, was %s)" $link $bit $xor_master $name \
      [$mux getName] [[$pin getMTerm] getName] [[$mux getMaster] getName] [$data getName]]
  }
}
puts $report "cells added: [llength $added]"

# PLACEMENT
# Every standing cell is locked, so legalisation moves only the new gates into free sites.
detailed_placement
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
set dbu [$block getDefUnits]
foreach gate $added {
  set box [$gate getBBox]
  set mux [[dict get $beside $gate] getBBox]
  puts $report [format "%s at %.3f %.3f, %.3f um from its mux" [$gate getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double(abs([$box xMin] - [$mux xMin]) + abs([$box yMin] - [$mux yMin])) / $dbu}]]
}
check_placement -verbose

# ROUTE
# Nets whose pins changed lose their wires and are routed again.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "nets taken up: [llength $touched]"
if {!$unrouted} {
  global_route -end_incremental -verbose
  estimate_parasitics -global_routing
  report_checks -path_delay max -through [get_cells crc_preset_*] -digits 3 -fields {fanout cap slew} > $out_dir/preset_paths.txt
  report_checks -path_delay min -through [get_cells crc_preset_*] -digits 3 -corner fast >> $out_dir/preset_paths.txt
  detailed_route -output_drc $out_dir/preset_drc.rpt -verbose 1
}

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement -verbose
close $report

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out_dir/preset.odb
write_def $out_dir/preset.def
write_verilog -remove_cells $physical $out_dir/preset.v
