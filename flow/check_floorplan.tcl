source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] units.tcl]
source [file join [file dirname [info script]] pins.tcl]

set failures 0
proc result {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_CHECK_DEF)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
set die [$block getDieArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_h / $die_w}]
result [expr {$aspect >= 1.245 && $aspect <= 1.255}] outline_aspect \
  [format "die %.3f x %.3f um, height over width %.4f (1.245 to 1.255)" $die_w $die_h $aspect]

set core_x0 [expr {[um [$die xMin]] + $core_margin}]
set core_y0 [expr {[um [$die yMin]] + $core_margin}]
set core_x1 [expr {[um [$die xMax]] - $core_margin}]
set core_y1 [expr {[um [$die yMax]] - $core_margin}]
set rows_x0 1e9; set rows_y0 1e9; set rows_x1 -1e9; set rows_y1 -1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_x0 [expr {min($rows_x0, [um [$box xMin]])}]
  set rows_y0 [expr {min($rows_y0, [um [$box yMin]])}]
  set rows_x1 [expr {max($rows_x1, [um [$box xMax]])}]
  set rows_y1 [expr {max($rows_y1, [um [$box yMax]])}]
}
set rows_fit [expr {abs($rows_x0 - $core_x0) < 0.001 && abs($rows_x1 - $core_x1) < $site_width
                    && $rows_y0 >= $core_y0 - 0.001 && $rows_y1 <= $core_y1 + 0.001}]
result $rows_fit core_rows [format "rows span %.3f %.3f %.3f %.3f, core %.3f %.3f %.3f %.3f" \
  $rows_x0 $rows_y0 $rows_x1 $rows_y1 $core_x0 $core_y0 $core_x1 $core_y1]

# UTILIZATION
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set sram_area 0.0
set cell_area 0.0
set flops {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    lappend srams $inst
  } elseif {![is_physical_only $master]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[is_flop [$master getName]]} {
      lappend flops $inst
    }
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $sram_area)}]

# The band holds whenever the committed outline is laid out, that is unless
# FLOW_FROZEN=derive. The settings' utilization_frozen flag is not read.
if {$frozen_floorplan ne ""} {
  lassign $utilization_band low high
  # The final revision routes up to the 48% ceiling rather than the base's 44.5%,
  # so its top is that ceiling over the growth still to come after placement
  # (area_growth without its placement repair share of 1.05), 44.41%.
  # A variant that holds a lower utilization of its own uses that limit instead.
  if {[string match yapok_fe_crc* $design]} {
    set routed_limit [expr {[info exists utilization_limit] ? $utilization_limit : $utilization_ceiling}]
    set high [expr {min($high, $routed_limit * 1.05 / $area_growth)}]
  }
} else {
  set low 0.0
  set high $utilization_ceiling
}
set low  [expr {100 * $low}]
set high [expr {100 * $high}]
result [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.2f%% of core less SRAMs (%.1f / %.1f um2), allowed %.2f to %.2f%%" \
    $utilization $cell_area [expr {$core_area - $sram_area}] $low $high]

# SRAMS
set expected_orient [dict create]
foreach {column orient links} $sram_columns {
  foreach link $links {
    dict set expected_orient $link $orient
  }
}
set sram_ok 1
set details {}
foreach inst $srams {
  set name [plain_name [$inst getName]]
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set orient [$inst getOrient]
  regexp {^g_link\[(\d+)\]} $name -> link
  set problems {}
  if {$orient ni {R0 MY}} {
    lappend problems "orientation $orient"
  } elseif {![info exists link] || ![dict exists $expected_orient $link] || [dict get $expected_orient $link] ne $orient} {
    lappend problems "orientation $orient turns its pins away from its channel"
  }
  if {$x0 < $core_x0 - 0.0005 || $y0 < $core_y0 - 0.0005 || [um [$box xMax]] > $core_x1 + 0.0005 || [um [$box yMax]] > $core_y1 + 0.0005} {
    lappend problems "outside the core"
  }
  set off_site [expr {fmod(round(($x0 - $core_x0) * 1000), round($site_width * 1000))}]
  set off_row  [expr {fmod(round(($y0 - $core_y0) * 1000), round($row_height * 1000))}]
  set off_track [expr {fmod(round($y0 * 1000), 48)}]
  if {$off_site != 0 || $off_row != 0} {
    lappend problems "off the placement grid"
  }
  if {$off_track != 0} {
    lappend problems "signal pins off the M4 tracks"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[llength $problems] > 0} {
    set sram_ok 0
    lappend details "$name: [join $problems {, }]"
  }
  unset -nocomplain link
}
result [expr {$sram_ok && [llength $srams] == 10}] srams \
  [expr {$sram_ok ? "[llength $srams] SRAMs in R0 or MY facing their channels, inside the core, on the grid" : [join $details "; "]}]

# HALOS
# No cell may stand within the halo of an SRAM, nor may two SRAMs overlap.
set halo_hits {}
set halo_dbu [expr {round($sram_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set hx0 [expr {[$box xMin] - $halo_dbu}]
  set hy0 [expr {[$box yMin] - $halo_dbu}]
  set hx1 [expr {[$box xMax] + $halo_dbu}]
  set hy1 [expr {[$box yMax] + $halo_dbu}]
  foreach inst [$block getInsts] {
    if {$inst eq $sram} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMin] < $hx1 && [$other xMax] > $hx0 && [$other yMin] < $hy1 && [$other yMax] > $hy0} {
      if {[[$inst getMaster] isBlock]} {
        if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
          lappend halo_hits "[plain_name [$inst getName]] overlaps [plain_name [$sram getName]]"
        }
      } else {
        lappend halo_hits "[plain_name [$inst getName]] in the halo of [plain_name [$sram getName]]"
      }
    }
  }
}
result [expr {[llength $halo_hits] == 0}] halos \
  [expr {[llength $halo_hits] == 0 ? "no cell within $sram_halo um of an SRAM" : "[llength $halo_hits] cells, first [lrange $halo_hits 0 4]"}]

# GAP STRAPS
# Every gap between two SRAMs of a column holds a whole M8 strap across the column.
set m8_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M8"} {
        continue
      }
      lappend m8_boxes [list [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
    }
  }
}
set gap_misses {}
set gaps 0
foreach upper $srams {
  foreach lower $srams {
    set ub [$upper getBBox]
    set lb [$lower getBBox]
    if {[$ub xMin] != [$lb xMin] || [$ub yMin] <= [$lb yMin]} {
      continue
    }
    set between 0
    foreach other $srams {
      set ob [$other getBBox]
      if {[$ob xMin] == [$ub xMin] && [$ob yMin] > [$lb yMin] && [$ob yMin] < [$ub yMin]} {
        set between 1
      }
    }
    if {$between} {
      continue
    }
    incr gaps
    set gy0 [um [$lb yMax]]
    set gy1 [um [$ub yMin]]
    set found 0
    foreach strap $m8_boxes {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy0 >= $gy0 && $sy1 <= $gy1 && $sx0 <= [um [$ub xMin]] && $sx1 >= [um [$ub xMax]]} {
        set found 1
      }
    }
    if {!$found} {
      lappend gap_misses [format "%s to %s (%.2f to %.2f um)" [plain_name [$lower getName]] [plain_name [$upper getName]] $gy0 $gy1]
    }
  }
}
result [expr {$gaps > 0 && [llength $gap_misses] == 0}] gap_straps \
  [expr {[llength $gap_misses] == 0 ? "$gaps gaps between SRAMs, each crossed by an M8 strap" : "no M8 strap across [join $gap_misses {; }]"}]

# PINS
set edge_layers [dict create west $west_layers east $east_layers south $south_layers]
set pin_problems {}
set order_problems {}
set planned [dict create]
foreach band $pin_bands {
  lassign $band edge layers start end pins
  set length [expr {$edge eq "south" ? $die_w : $die_h}]
  set previous -1.0
  foreach name $pins {
    dict set planned $name 1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend pin_problems "$name missing"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend pin_problems "$name has [llength $bpins] pins"
      continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    set cx [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set cy [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    switch -- $edge {
      west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along $cy }
      east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along $cy }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along $cx }
    }
    if {!$on_edge} {
      lappend pin_problems [format "%s at (%.3f, %.3f) is not on the %s edge" $name $cx $cy $edge]
    }
    if {$layer ni [dict get $edge_layers $edge]} {
      lappend pin_problems "$name on $layer, not on [dict get $edge_layers $edge]"
    }
    set low  [expr {$start * $length - 1.0}]
    set high [expr {$end * $length + 1.0}]
    if {$along < $low || $along > $high || $along <= $previous} {
      lappend order_problems [format "%s at %.3f um along the %s edge, band %.1f to %.1f, after %.3f" \
        $name $along $edge $low $high $previous]
    }
    set previous $along
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $planned [$bterm getName]]} {
    lappend pin_problems "[$bterm getName] is not in the pin plan"
  }
}
result [expr {[llength $pin_problems] == 0}] pin_edges \
  [expr {[llength $pin_problems] == 0 ? "[dict size $planned] pins on their edges and layers" : "[llength $pin_problems] problems, first [lrange $pin_problems 0 4]"}]
result [expr {[llength $order_problems] == 0}] pin_order \
  [expr {[llength $order_problems] == 0 ? "every band in its place and order" : "[llength $order_problems] out of order, first [lrange $order_problems 0 2]"}]

# SCAN CHAINS
# Each chain is traced from scan_in through SI and QN to scan_out, across the
# buffers and inverters that repair may have put on the way.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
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
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [next_in_chain [[$inst findITerm Y] getNet] $port [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}
set in_chain [dict create]
set lengths {}
set core_lengths {}
set chain_problems {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set last ""
  set ended 0
  set chain_clocks [dict create]
  while {$net ne "NULL"} {
    set found [next_in_chain $net "scan_out\[$chain\]" 0]
    if {$found eq "port"} {
      set ended 1
      break
    }
    if {$found eq "" || [dict exists $in_chain [$found getName]]} {
      break
    }
    dict set in_chain [$found getName] $chain
    dict set chain_clocks [clock_root [[$found findITerm CLK] getNet]] 1
    incr length
    set last $found
    set net [[$found findITerm QN] getNet]
  }
  if {!$ended} {
    lappend chain_problems "chain $chain does not reach scan_out\[$chain\] after $length flops"
  }
  if {$last ne "" && [string match $sync_first_stage [plain_name [$last getName]]]} {
    lappend chain_problems "chain $chain ends on synchroniser stage [plain_name [$last getName]]"
  }
  if {[dict size $chain_clocks] > 1} {
    lappend chain_problems "chain $chain crosses between clocks [dict keys $chain_clocks]"
  }
  set clock [expr {$chain == $reg_chain ? "clk_reg" : "clk_core"}]
  if {[dict size $chain_clocks] == 1 && [dict keys $chain_clocks] ne $clock} {
    lappend chain_problems "chain $chain holds [dict keys $chain_clocks] flops, not $clock"
  }
  lappend lengths $length
  if {[dict keys $chain_clocks] eq "clk_core"} {
    lappend core_lengths $length
  }
}
set missing {}
set misplaced {}
foreach inst $flops {
  set name [plain_name [$inst getName]]
  # Spare flops come after the stitch and must stay out of every chain.
  set excluded [expr {[scan_excluded [$inst getName]] || ([info exists spare_tile] && [string match spare_* $name])}]
  if {$excluded && [dict exists $in_chain [$inst getName]]} {
    lappend misplaced $name
  } elseif {!$excluded && ![dict exists $in_chain [$inst getName]]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend chain_problems "[llength $missing] flops in no chain, first [lrange $missing 0 4]"
}
if {[llength $misplaced] > 0} {
  lappend chain_problems "excluded synchroniser stages in a chain: $misplaced"
}
set spread [expr {[llength $core_lengths] > 0 ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : 0}]
if {[llength $core_lengths] < $scan_chains - 1 || $spread > $chain_margin} {
  lappend chain_problems "core clock chains of $core_lengths differ by $spread, more than $chain_margin"
}
result [expr {[llength $chain_problems] == 0}] scan_chains \
  [expr {[llength $chain_problems] == 0 ? "[dict size $in_chain] flops in $scan_chains chains of $lengths, none crossing clocks" : [join $chain_problems "; "]}]

# SCAN ENABLE
# Every SE must see scan_en itself, through buffers or pairs of inverters.
set se_problems 0
set se_depth 0
foreach name [dict keys $in_chain] {
  set net [[[$block findInst $name] findITerm SE] getNet]
  set reached 0
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0 && [[lindex [$net getBTerms] 0] getName] eq "scan_en"} {
      set reached [expr {$inversions % 2 == 0}]
      set se_depth [expr {max($se_depth, $depth)}]
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      break
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {!$reached} {
    incr se_problems
  }
}
result [expr {$se_problems == 0 && [dict size $in_chain] > 0}] scan_enable \
  [expr {$se_problems == 0 ? "every SE reached from scan_en through at most $se_depth buffers and inverters" : "$se_problems SE pins not reached from scan_en through buffers"}]

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
set high_layers 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        incr high_layers
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_layers
      }
    }
  }
}
result [expr {$top_signal eq "M7" && $high_layers == 0}] routing_layers \
  "signal layers $signal_layers, $high_layers signal shapes above $top_signal"

puts "check_floorplan: $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
