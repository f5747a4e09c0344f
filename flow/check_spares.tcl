source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] units.tcl]
set_thread_count $threads

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL spares: $message"
}
proc finish {} {
  global failures
  exit [expr {$failures > 0 ? 1 : 0}]
}

# DATABASE
set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set database $out_dir/$stage.odb
set scan_record [expr {[info exists ::env(FLOW_SCAN_RECORD)] ? $::env(FLOW_SCAN_RECORD) : "$out_dir/scan_chains.txt"}]
if {![info exists spare_tile] || ![info exists revision_pattern]} {
  fail "no spare settings loaded (FLOW_VARIANT is '$flow_variant')"
  finish
}
if {![file isfile $database] || [file size $database] == 0} {
  fail "no database at $database"
  finish
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
  finish
}
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# TILES
# The same cut as at placement: equal tiles, as many as spare_tile fits when rounded.
set columns   [expr {max(1, round([$core dx] / ($spare_tile * $dbu)))}]
set tile_rows [expr {max(1, round([$core dy] / ($spare_tile * $dbu)))}]
set x_edges {}
for {set index 0} {$index <= $columns} {incr index} {
  lappend x_edges [expr {[$core xMin] + round(double([$core dx]) * $index / $columns)}]
}
set y_edges {}
for {set index 0} {$index <= $tile_rows} {incr index} {
  lappend y_edges [expr {[$core yMin] + round(double([$core dy]) * $index / $tile_rows)}]
}

proc span_index {edges low high} {
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    if {$low >= [lindex $edges $index] && $high <= [lindex $edges [expr {$index + 1}]]} {
      return $index
    }
  }
  return ""
}
proc tile_of {inst} {
  global x_edges y_edges
  set box [$inst getBBox]
  set column [span_index $x_edges [$box xMin] [$box xMax]]
  set row    [span_index $y_edges [$box yMin] [$box yMax]]
  if {$column eq "" || $row eq ""} {
    return ""
  }
  return ${column}_$row
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $rows]} {
  fail "$database has no rows"
  finish
}
set share [dict create]
for {set row 0} {$row < $tile_rows} {incr row} {
  lassign [lrange $y_edges $row [expr {$row + 1}]] ty0 ty1
  for {set column 0} {$column < $columns} {incr column} {
    lassign [lrange $x_edges $column [expr {$column + 1}]] tx0 tx1
    set area 0.0
    foreach box $rows {
      lassign $box x0 y0 x1 y1
      set width  [expr {min($x1, $tx1) - max($x0, $tx0)}]
      set height [expr {min($y1, $ty1) - max($y0, $ty0)}]
      if {$width > 0 && $height > 0} {
        set area [expr {$area + double($width) * $height}]
      }
    }
    dict set share ${column}_$row [expr {$area / (double($tx1 - $tx0) * ($ty1 - $ty0))}]
  }
}

# SPARE CELLS
set groups [dict create]
set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} {
    dict lappend groups ${column}_$row $inst
    incr spare_cells
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}
if {$spare_cells == 0} {
  fail "no spare cell in $database"
  finish
}

# CELLS IN USE
# A metal-only change names the spares that it wired in. Those must drive a load, and the
# rest must still be tied and open.
set used [dict create]
if {[info exists ::env(FLOW_SPARES_USED)] && $::env(FLOW_SPARES_USED) ne ""} {
  if {![file isfile $::env(FLOW_SPARES_USED)] || [file size $::env(FLOW_SPARES_USED)] == 0} {
    fail "no list of used spares at $::env(FLOW_SPARES_USED)"
    finish
  }
  set stream [open $::env(FLOW_SPARES_USED)]
  while {[gets $stream line] >= 0} {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_\d+_} $name]} {
      fail "$name is listed as used but is no spare cell"
      continue
    }
    dict set used $name $inst
  }
  close $stream
}

proc pin_name {iterm} {
  return "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}
proc is_tie {master} {
  global spare_tie
  return [expr {[$master getName] eq $spare_tie || [string match TIE* [$master getName]]}]
}

# MIX AND PLACE OF EACH GROUP
set complete_in_tile [dict create]
set flops 0
dict for {group members} $groups {
  set counts [dict create]
  set tiles [dict create]
  foreach inst $members {
    dict incr counts [[$inst getMaster] getName]
    dict set tiles [tile_of $inst] 1
  }
  set complete 1
  foreach {kind name count} [concat $spare_mix [list tie $spare_tie 1]] {
    set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {$found < $count} {
      fail "group spare_$group has $found $name, not $count"
      set complete 0
    }
  }
  set tiles [dict keys $tiles]
  if {[llength $tiles] != 1 || [lindex $tiles 0] eq ""} {
    fail "group spare_$group does not lie in one tile (tiles: [join [lmap tile $tiles {expr {$tile eq "" ? "across an edge" : $tile}}] {, }])"
    continue
  }
  if {[lindex $tiles 0] ne $group} {
    fail "group spare_$group lies in tile [lindex $tiles 0]"
  }
  if {$complete} {
    dict lappend complete_in_tile [lindex $tiles 0] spare_$group
  }
}

# ONE GROUP A TILE
set qualified 0
dict for {tile value} $share {
  set held [expr {[dict exists $complete_in_tile $tile] ? [dict get $complete_in_tile $tile] : {}}]
  if {$value >= $spare_row_share} {
    incr qualified
    if {[llength $held] != 1} {
      fail [format "tile %s (%.0f%% rows) holds %d complete groups%s" $tile [expr {100 * $value}] [llength $held] \
        [expr {[llength $held] ? " ([join $held {, }])" : ""}]]
    }
  } elseif {[llength $held]} {
    fail [format "tile %s (%.0f%% rows, under the bar) holds %s" $tile [expr {100 * $value}] [join $held {, }]]
  }
}

# PINS
# Inputs on a tie cell's output, the flop's clock on a net of the clock's tree, and no
# output that reaches another pin.
dict for {group members} $groups {
  foreach inst $members {
    set master [$inst getMaster]
    set flop [is_flop [$master getName]]
    set in_use [dict exists $used [$inst getName]]
    if {$flop} {
      incr flops
      foreach pin {SI SE} {
        if {[$master findMTerm $pin] ne "NULL"} {
          fail "[plain_name [$inst getName]] is a scan flop ([$master getName])"
          break
        }
      }
    } elseif {![$inst isDoNotTouch]} {
      fail "[plain_name [$inst getName]] is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL"} {
          fail "input [pin_name $iterm] is open"
        } elseif {$flop && [[$iterm getMTerm] getName] eq "CLK"} {
          set root [clock_root $net]
          if {$root ne $spare_clock} {
            fail "clock [pin_name $iterm] is on [plain_name [$net getName]], not on the tree of $spare_clock"
          }
        } elseif {!$in_use} {
          set drivers {}
          foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
              lappend drivers $term
            }
          }
          if {[llength $drivers] != 1 || [llength [$net getBTerms]] > 0 || ![is_tie [[[lindex $drivers 0] getInst] getMaster]]} {
            fail "input [pin_name $iterm] is on [plain_name [$net getName]], not tied (drivers: [join [lmap term $drivers {pin_name $term}] {, }])"
          }
        }
      } elseif {[$iterm isOutputSignal] && ![is_tie $master]} {
        set loads {}
        if {$net ne "NULL"} {
          set loads [lmap term [$net getBTerms] {$term getName}]
          foreach term [$net getITerms] {
            if {$term ne $iterm} {
              lappend loads [pin_name $term]
            }
          }
        }
        if {$in_use && ![llength $loads]} {
          fail "output [pin_name $iterm] of a used spare drives nothing"
        } elseif {!$in_use && [llength $loads]} {
          fail "output [pin_name $iterm] drives [join $loads {, }]"
        }
      }
    }
  }
}

# SCAN CHAINS
if {![file isfile $scan_record]} {
  fail "no scan chain record at $scan_record"
} else {
  set stream [open $scan_record]
  set number 0
  set links 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[regexp {^chain \d+ length \d+ } $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)\s+[01]$} $line -> name]} {
      fail "line $number of $scan_record not understood: $line"
      continue
    }
    incr links
    if {[regexp {^spare_\d+_\d+_} $name]} {
      fail "$name stands in scan chain record $scan_record, line $number"
    }
  }
  close $stream
  if {$links == 0} {
    fail "no chain link in $scan_record"
  }
}

# REVISION CELLS
set revision_insts {}
set pairs_checked 0
if {$revision_pattern ne ""} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set name [string map {/ .} [plain_name [$inst getName]]]
    if {[regexp $revision_pattern $name -> bit side]} {
      dict lappend pairs [scan $bit %d] $side $inst
      lappend revision_insts $inst
    }
  }
  dict for {bit sides} $pairs {
    if {$bit >= $revision_bits} {
      fail "revision bit $bit is beyond the $revision_bits bits set"
    }
  }
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    set sides [expr {[dict exists $pairs $bit] ? [dict get $pairs $bit] : {}}]
    if {[llength $sides] == 0} {
      fail "revision bit $bit: no cell matches the revision pattern"
      continue
    }
    if {[llength $sides] != 4 || ![dict exists $sides high] || ![dict exists $sides low]} {
      fail "revision bit $bit has the cells [join [dict keys $sides] { and }], not one u_high and one u_low"
      continue
    }
    set high [dict get $sides high]
    set low  [dict get $sides low]
    set box_high [$high getBBox]
    set box_low  [$low getBBox]
    set gap [expr {max([$box_high xMin], [$box_low xMin]) - min([$box_high xMax], [$box_low xMax])}]
    set narrow [expr {min([$box_high dx], [$box_low dx])}]
    if {[$box_high yMin] != [$box_low yMin] || [$box_high yMax] != [$box_low yMax]} {
      fail [format "revision bit %d: u_high and u_low are in different rows (y %.3f and %.3f um)" $bit \
        [expr {[$box_high yMin] / double($dbu)}] [expr {[$box_low yMin] / double($dbu)}]]
    } elseif {$gap < 0 || $gap > $narrow} {
      fail [format "revision bit %d: u_high and u_low are %.3f um apart, not side by side within %.3f um" $bit \
        [expr {$gap / double($dbu)}] [expr {$narrow / double($dbu)}]]
    }
    set loaded 0
    foreach inst [list $high $low] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
          incr loaded
          break
        }
      }
      if {![$inst isDoNotTouch]} {
        fail "[plain_name [$inst getName]] is not dont_touch"
      }
    }
    if {$loaded != 1} {
      fail "revision bit $bit has $loaded loaded cells, not one"
    }
    incr pairs_checked
  }
}

# HAND-OFF LISTING
# A cell is listed under the tile that holds its origin.
if {[info exists ::env(FLOW_SPARES_LIST)] && $::env(FLOW_SPARES_LIST) ne ""} {
  set listed {}
  foreach inst [concat [join [dict values $groups]] $revision_insts] {
    lappend listed [list [plain_name [$inst getName]] $inst]
  }
  if {[catch {
    set stream [open $::env(FLOW_SPARES_LIST) w]
    if {[dict size $used]} {
      puts $stream [format "%-44s %-22s %10s %10s %-6s %-6s %s" instance master x_um y_um orient tile use]
    } else {
      puts $stream [format "%-44s %-22s %10s %10s %-6s %s" instance master x_um y_um orient tile]
    }
    foreach item [lsort -dictionary -index 0 $listed] {
      lassign $item name inst
      lassign [$inst getLocation] x y
      set column [span_index $x_edges $x $x]
      set row    [span_index $y_edges $y $y]
      set fields [list $name [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [$inst getOrient] ${column}_$row]
      if {![dict size $used]} {
        puts $stream [format "%-44s %-22s %10.3f %10.3f %-6s %s" {*}$fields]
      } else {
        set use [expr {![regexp {^spare_} $name] ? "revision" : [dict exists $used $name] ? "used" : "free"}]
        puts $stream [format "%-44s %-22s %10.3f %10.3f %-6s %-6s %s" {*}$fields $use]
      }
    }
    close $stream
  } message]} {
    fail "cannot write $::env(FLOW_SPARES_LIST): $message"
  } else {
    puts "spares: [llength $listed] cells listed in $::env(FLOW_SPARES_LIST)"
  }
}

# VERDICT
if {$failures == 0} {
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts [format "PASS spares: %s, %d of %d tiles meet the row share, %d groups, %d cells (%d flops on %s, %d used), %.1f um2 (%.3f%% of the core), %s" \
    $stage $qualified [dict size $share] [dict size $groups] $spare_cells $flops $spare_clock [dict size $used] $spare_area \
    [expr {100.0 * $spare_area / $core_area}] \
    [expr {$revision_pattern eq "" ? "no revision pattern set" : "$pairs_checked revision pairs side by side"}]]
}
finish
