# CHAINS AS STITCHED
# Each chain is traced from scan_in through SI and QN to scan_out, across the buffers and
# inverter pairs that repair may have put on the way. It keeps its flops and its ends at the ports, and only the
# order inside it changes.
proc next_in_chain {net port depth} {
  if {$depth > 24} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  while {1} {
    set found [next_in_chain $net "scan_out\[$chain\]" 0]
    if {$found eq "port"} {
      break
    }
    if {$found eq "" || [llength $order] > 4000} {
      error "scan_restitch: chain $chain breaks after [llength $order] flops"
    }
    lappend order $found
    set net [[$found findITerm QN] getNet]
  }
  lappend chains $order
}

# ORDER BY LEAF
# Neighbours on one leaf buffer share the whole clock path, so their link needs no hold
# cell. Leaves are taken in the order of their flops' mean place along the stitched chain,
# and each leaf's flops keep their stitched order.
proc leaf_order {order} {
  set leaves [dict create]
  set index 0
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    set key [expr {$net eq "NULL" ? "none" : [$net getName]}]
    dict lappend leaves $key [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {key members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    lappend ranked [list [expr {$sum / [llength $members]}] $members]
  }
  set result {}
  foreach item [lsort -real -index 0 $ranked] {
    foreach member [lindex $item 1] {
      lappend result [lindex $member 1]
    }
  }
  return [list [dict size $leaves] $result]
}

# A chain must not end on a synchroniser's first stage.
proc safe_tail {order} {
  global sync_first_stage
  set tail [expr {[llength $order] - 1}]
  while {$tail > 0 && [string match $sync_first_stage [plain_name [[lindex $order $tail] getName]]]} {
    incr tail -1
  }
  if {$tail != [llength $order] - 1} {
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
  }
  return $order
}

proc cross_leaf_links {order} {
  set count 0
  set previous ""
  foreach inst $order {
    set net [[$inst findITerm CLK] getNet]
    if {$previous ne "" && $net ne $previous} {
      incr count
    }
    set previous $net
  }
  return $count
}

# RESTITCH
# Every SI leaves its net, buffers that then drive nothing go, and each SI is joined to the
# QN net of the flop before it. The chain head keeps the net that fed the first SI, and the
# port's output buffer moves to the new last flop.
proc drop_if_unloaded {block name} {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

set record [open $out_dir/scan_chains.txt w]
set before_links 0
set after_links 0
set leaf_total 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set old [lindex $chains $chain]
  lassign [leaf_order $old] leaf_count new
  set new [safe_tail $new]
  incr before_links [cross_leaf_links $old]
  incr after_links [cross_leaf_links $new]
  incr leaf_total $leaf_count

  set head [[[lindex $old 0] findITerm SI] getNet]
  set out_buffer [$block findInst "scan_out_buffer_$chain"]
  if {$out_buffer eq "NULL" || $head eq "NULL"} {
    error "scan_restitch: chain $chain has no head net or no scan_out_buffer_$chain"
  }
  set old_nets {}
  foreach inst $old {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
  }
  set out_pin [$out_buffer findITerm A]
  if {[$out_pin getNet] ne "NULL"} {
    lappend old_nets [[$out_pin getNet] getName]
  }
  $out_pin disconnect

  puts $record "chain $chain length [llength $new] scan_in\[$chain\] scan_out\[$chain\] inversions [llength $new]"
  set net $head
  set parity 0
  foreach inst $new {
    [$inst findITerm SI] connect $net
    puts $record "  [plain_name [$inst getName]] $parity"
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $qn connect $net
    }
    set parity [expr {1 - $parity}]
  }
  $out_pin connect $net
  lassign [[lindex $new end] getLocation] x y
  $out_buffer setLocation $x $y
  $out_buffer setPlacementStatus PLACED

  foreach name [lsort -unique $old_nets] {
    if {$name ne [$head getName]} {
      drop_if_unloaded $block $name
    }
  }
}
close $record
puts "scan order by leaf: $leaf_total leaf groups, links across leaves $before_links before, $after_links after"
