source [file join [file dirname [info script]] units.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# MASTERS
set group_cells {}
foreach {kind name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list ${kind}_$index $master [$master getWidth]]
  }
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} {
  error "spare cells: no master $spare_tie in the libraries"
}
set tie_pin ""
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
if {$tie_pin eq ""} {
  error "spare cells: $spare_tie has no signal output"
}
lappend group_cells [list tie $tie_master [$tie_master getWidth]]
set group_cells [lsort -integer -decreasing -index 2 $group_cells]

# CLOCK
# Before the tree, the flops hang on the port's own net.
set clock_port [$block findBTerm $spare_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spare cells: no net on the clock port $spare_clock"
}
set clock_net [$clock_port getNet]
set clocked 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} {
    incr clocked
  }
}
if {$clocked == 0} {
  error "spare cells: no flop is clocked from the net of $spare_clock, so spares must come before the clock tree"
}

# ROWS
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [$row getSpacing] [lindex [$row getOrigin] 0]]
}
if {![llength $rows]} {
  error "spare cells: the database has no rows"
}
set row_base   [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
set row_height [expr {[lindex $rows 0 3] - [lindex $rows 0 1]}]

# OCCUPANCY
# Busy spans of each row, keyed by its lower edge: every cell in 'occupied', and the locked
# ones (taps, SRAMs) in 'fixed'. Regions, blockages and SRAMs with their halo are busy in
# both. Cells are only globally placed here, so the spans of movable cells overlap.
proc add_box {name x0 y0 x1 y1} {
  upvar #0 $name occupancy
  global row_base row_height
  set first [expr {($y0 - $row_base) / $row_height}]
  set last  [expr {($y1 - 1 - $row_base) / $row_height}]
  for {set k $first} {$k <= $last} {incr k} {
    dict lappend occupancy [expr {$row_base + $k * $row_height}] [list $x0 $x1]
  }
}

set occupied [dict create]
set fixed    [dict create]
set keepouts {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set regions [llength $keepouts]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($sram_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName]]} {
    error "spare cells: the database already holds spare cells ([$inst getName])"
  }
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    continue
  }
  add_box occupied [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  if {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    add_box fixed [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach box $keepouts {
  add_box occupied {*}$box
  add_box fixed {*}$box
}
puts "spares: [llength $keepouts] keep-outs, $regions of them regions"

# FREE SPOT
# Site-aligned x of the span of the given width, in one of the row segments, that is free
# in the occupancy and nearest to (cx, cy). Segments come sorted by their distance in y.
proc free_spot {name segments width cx cy} {
  upvar #0 $name occupancy
  set best ""
  set best_cost 1e18
  foreach segment $segments {
    lassign $segment x0 y0 x1 y1 orient site origin
    set dy [expr {abs(($y0 + $y1) / 2.0 - $cy)}]
    if {$dy >= $best_cost} {
      break
    }
    set busy [list [list $x1 $x1]]
    if {[dict exists $occupancy $y0]} {
      foreach span [dict get $occupancy $y0] {
        if {[lindex $span 1] > $x0 && [lindex $span 0] < $x1} {
          lappend busy $span
        }
      }
    }
    set start $x0
    foreach span [lsort -integer -index 0 $busy] {
      lassign $span a b
      set low  [expr {$origin + ($start - $origin + $site - 1) / $site * $site}]
      set high [expr {$origin + ($a - $width - $origin) / $site * $site}]
      if {$low <= $high} {
        set x [expr {$origin + round(($cx - $width / 2.0 - $origin) / $site) * $site}]
        set x [expr {min(max($x, $low), $high)}]
        set cost [expr {abs($x + $width / 2.0 - $cx) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $x $y0 $orient]
        }
      }
      set start [expr {max($start, $b)}]
    }
  }
  return $best
}

proc by_distance {segments cy} {
  set keyed {}
  foreach segment $segments {
    lappend keyed [list [expr {abs(([lindex $segment 1] + [lindex $segment 3]) / 2.0 - $cy)}] $segment]
  }
  return [lmap item [lsort -real -index 0 $keyed] {lindex $item 1}]
}

proc is_loaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" &&
        ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 1
    }
  }
  return 0
}

# REVISION CELLS
# The loaded cell of each pair keeps its place near the read multiplexer and the other is
# set against its east side. Both are locked on legal sites, because legalisation would
# otherwise pull the pair apart. They go first, so that no spare takes their room.
set revision_pairs 0
if {$revision_pattern ne ""} {
  set pairs [dict create]
  foreach inst [$block getInsts] {
    set name [string map {/ .} [plain_name [$inst getName]]]
    if {![regexp $revision_pattern $name -> bit side]} {
      continue
    }
    set bit [scan $bit %d]
    if {[dict exists $pairs $bit $side]} {
      error "revision cells: two instances for bit $bit $side"
    }
    dict set pairs $bit $side $inst
  }
  if {[dict size $pairs] == 0} {
    error "revision cells: no instance matches $revision_pattern"
  }
  foreach bit [dict keys $pairs] {
    if {$bit >= $revision_bits} {
      error "revision cells: bit $bit, beyond the $revision_bits bits set"
    }
  }
  for {set bit 0} {$bit < $revision_bits} {incr bit} {
    foreach side {high low} {
      if {![dict exists $pairs $bit $side]} {
        error "revision cells: bit $bit has no u_$side cell"
      }
    }
    set high [dict get $pairs $bit high]
    set low  [dict get $pairs $bit low]
    set loaded [list [is_loaded $high] [is_loaded $low]]
    switch -- $loaded {
      {1 0} { set anchor $high; set mover $low }
      {0 1} { set anchor $low;  set mover $high }
      default {
        error "revision cells: bit $bit has [expr {[lindex $loaded 0] + [lindex $loaded 1]}] loaded cells, not one"
      }
    }
    set anchor_width [[$anchor getMaster] getWidth]
    set width [expr {$anchor_width + [[$mover getMaster] getWidth]}]
    lassign [$anchor getLocation] x y
    set cy [expr {$y + $row_height / 2.0}]
    set near {}
    foreach row $rows {
      if {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 - $cy) <= 20 * $row_height} {
        lappend near $row
      }
    }
    set spot [free_spot fixed [by_distance $near $cy] $width [expr {$x + $width / 2.0}] $cy]
    if {$spot eq ""} {
      error "revision cells: no room for bit $bit near [plain_name [$anchor getName]]"
    }
    lassign $spot x y orient
    foreach inst [list $anchor $mover] offset [list 0 $anchor_width] {
      $inst setOrient $orient
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus LOCKED
      $inst setDoNotTouch 1
    }
    add_box fixed $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    add_box occupied $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    incr revision_pairs
    puts [format "revision bit %d: %s at (%.3f, %.3f) um, %s east of it" $bit [plain_name [$anchor getName]] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [plain_name [$mover getName]]]
  }
} else {
  puts "revision cells: no pattern set, none paired"
}

# TILES
set columns [expr {max(1, round([$core dx] / ($spare_tile * $dbu)))}]
set tile_rows [expr {max(1, round([$core dy] / ($spare_tile * $dbu)))}]
proc tile_edge {low extent count index} {
  return [expr {$low + round(double($extent) * $index / $count)}]
}

# GROUPS
# The cells of a group take the free spots nearest the tile's centre, widest first, on
# sites of rows that lie wholly in the tile. Legalisation after this moves them little.
set groups 0
set cells 0
set spare_area 0.0
for {set row 0} {$row < $tile_rows} {incr row} {
  set ty0 [tile_edge [$core yMin] [$core dy] $tile_rows $row]
  set ty1 [tile_edge [$core yMin] [$core dy] $tile_rows [expr {$row + 1}]]
  for {set column 0} {$column < $columns} {incr column} {
    set tx0 [tile_edge [$core xMin] [$core dx] $columns $column]
    set tx1 [tile_edge [$core xMin] [$core dx] $columns [expr {$column + 1}]]
    set row_area 0.0
    set segments {}
    foreach segment $rows {
      lassign $segment x0 y0 x1 y1
      set span_x [expr {min($x1, $tx1) - max($x0, $tx0)}]
      set span_y [expr {min($y1, $ty1) - max($y0, $ty0)}]
      if {$span_x > 0 && $span_y > 0} {
        set row_area [expr {$row_area + double($span_x) * $span_y}]
      }
      if {$span_x > 0 && $y0 >= $ty0 && $y1 <= $ty1} {
        lappend segments [lreplace $segment 0 2 [expr {max($x0, $tx0)}] $y0 [expr {min($x1, $tx1)}]]
      }
    }
    if {$row_area / (double($tx1 - $tx0) * ($ty1 - $ty0)) < $spare_row_share} {
      continue
    }

    set cx [expr {($tx0 + $tx1) / 2.0}]
    set cy [expr {($ty0 + $ty1) / 2.0}]
    set segments [by_distance $segments $cy]
    set prefix spare_${column}_$row
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    set members {}
    foreach cell $group_cells {
      lassign $cell suffix master width
      set spot [free_spot occupied $segments $width $cx $cy]
      if {$spot eq ""} {
        error "spare cells: no room for ${prefix}_$suffix in tile $column $row"
      }
      lassign $spot x y orient
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      add_box occupied $x $y [expr {$x + $width}] [expr {$y + $row_height}]
      lappend members $inst
      set spare_area [expr {$spare_area + [master_area $master]}]
    }

    # Every input on the tie-low net, and the flop's clock on the clock net.
    foreach inst $members {
      set flop [is_flop [[$inst getMaster] getName]]
      set tie [expr {[$inst getMaster] eq $tie_master}]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$flop && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[$iterm isInputSignal] || ($tie && $pin eq $tie_pin)} {
          $iterm connect $tie_net
        }
      }
    }
    set reach 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set reach [expr {max($reach, abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy))}]
    }
    incr groups
    incr cells [llength $members]
    puts [format "spares: group %s, tile centre (%.1f, %.1f) um, rows %.0f%% of the tile, cells within %.1f um" $prefix \
      [expr {$cx / $dbu}] [expr {$cy / $dbu}] [expr {100.0 * $row_area / (double($tx1 - $tx0) * ($ty1 - $ty0))}] \
      [expr {$reach / $dbu}]]
  }
}
if {$groups == 0} {
  error "spare cells: no tile of the core has $spare_row_share of its area in rows"
}

# DONT TOUCH
# Set last, since a dont_touch cell refuses new connections. The flops stay free, because
# the tree builder must reconnect their clock pins (ODB-0370 otherwise). The tie nets are
# held too, so that repair neither buffers nor splits them.
global_connect
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_\d+_} [$inst getName]] && ![is_flop [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_\d+_tie_lo$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "spares: %d tiles of %.2f x %.2f um, %d groups, %d cells, %.1f um2 (%.3f%% of the core), %d revision pairs" \
  [expr {$columns * $tile_rows}] [expr {[$core dx] / double($columns) / $dbu}] [expr {[$core dy] / double($tile_rows) / $dbu}] \
  $groups $cells $spare_area [expr {100.0 * $spare_area / $core_area}] $revision_pairs]
