source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# CELL AREA BY QUERY
set cell_area 0.0
set scan_area 0.0
set port_area 0.0
set unit_area [dict create]
set port_registers [port_registers $block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set scan_area [expr {$scan_area + [master_area [[ord::get_db] findMaster $twin]] - $area}]
  }
  if {[dict exists $port_registers [$inst getName]]} {
    set port_area [expr {$port_area + ($twin eq "" ? $area : [master_area [[ord::get_db] findMaster $twin]])}]
    continue
  }
  set key [unit_key [$inst getName]]
  if {![dict exists $unit_area $key]} {
    dict set unit_area $key 0.0
  }
  dict set unit_area $key [expr {[dict get $unit_area $key] + $area}]
}
set grown_area [expr {($cell_area + $scan_area) * $area_growth}]
puts [format "cell area %.1f um2, scan swap %+.1f um2, grown by %.2f to %.1f um2" \
  $cell_area $scan_area $area_growth $grown_area]

# OUTLINE
# A frozen floorplan gives the die and core. Otherwise the core less SRAMs holds
# the grown cell area at the target utilization, and the die is 1.25 times
# taller than wide.
if {$frozen_floorplan ne ""} {
  source $frozen_floorplan
  lassign $fp_die  die_x0 die_y0 die_width die_height
  lassign $fp_core core_x0 core_y0 core_x1 core_y1
  set core_width  [expr {$core_x1 - $core_x0}]
  set core_height [expr {$core_y1 - $core_y0}]
  puts "floorplan frozen from $frozen_floorplan"
} else {
  set sram_count [llength [sram_insts $block]]
  set sram_area  [expr {$sram_count * $sram_width * $sram_height}]
  set core_need  [expr {$grown_area / $utilization_target + $sram_area}]
  if {$die_width_um eq ""} {
    set m [expr {2 * $core_margin}]
    set a $die_aspect
    set b [expr {-$m * (1 + $a)}]
    set c [expr {$m * $m - $core_need}]
    set die_width_um [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  }
  set core_x0     $core_margin
  set core_y0     $core_margin
  set core_width  [expr {round(($die_width_um - 2 * $core_margin) / $site_width) * $site_width}]
  set die_width   [expr {$core_width + 2 * $core_margin}]
  set core_height [expr {round(($die_aspect * $die_width - 2 * $core_margin) / $row_height) * $row_height}]
  set die_height  [expr {$core_height + 2 * $core_margin}]
}
puts [format "die %.3f x %.3f um (aspect %.4f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] $core_width $core_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# SRAM COLUMNS
set link_column [dict create]
set link_orient [dict create]
foreach {column orient links} $sram_columns {
  foreach link $links {
    dict set link_column $link $column
    dict set link_orient $link $orient
  }
}

if {$frozen_floorplan ne ""} {

  # FROZEN REGIONS AND SRAM PLACES
  set region_box $fp_regions
  set sram_place [dict create]
  foreach sram $fp_srams {
    lassign $sram link column orient x y
    if {![dict exists $link_column $link] || [dict get $link_column $link] ne $column \
        || [dict get $link_orient $link] ne $orient} {
      error "frozen floorplan puts link $link in column $column, $orient, against the column plan"
    }
    dict set sram_place $link [list $x $y]
  }
  if {[dict size $sram_place] != [dict size $link_column]} {
    error "frozen floorplan places [dict size $sram_place] SRAMs of [dict size $link_column]"
  }

} else {

  # REGION AREAS
  # Cells carry the name of their unit. The few that synthesis made at the top
  # are left out, so the regions share them in proportion.
  set region_area [dict create strip $port_area channel_ab 0.0 middle 0.0 east 0.0]
  dict for {key area} $unit_area {
    lassign $key unit link
    switch -- $unit {
      u_rx - u_rdctl - u_buf {
        set region [expr {[dict get $link_column $link] eq "c" ? "middle" : "channel_ab"}]
      }
      u_xbar - u_tx {
        set region east
      }
      "" {
        continue
      }
      default {
        set region middle
      }
    }
    dict set region_area $region [expr {[dict get $region_area $region] + $area}]
  }
  set total_area 0.0
  dict for {region area} $region_area {
    set total_area [expr {$total_area + $area}]
  }

  # COLUMN POSITIONS
  # The strip is sized to hold the input port registers at the region density.
  # What the SRAM columns, their halos and the strip leave of the core width is
  # shared by the other regions in proportion to their area, west to east:
  # strip, a, channel, b, c, middle, east.
  set fixed_x  [expr {3 * $sram_width + 4 * $sram_halo}]
  set region_width [dict create strip [expr {$port_area / $region_density / $core_height}]]
  set free_x   [expr {$core_width - $fixed_x - [dict get $region_width strip]}]
  set shared_area [expr {$total_area - $port_area}]
  dict for {region area} $region_area {
    if {$region ne "strip"} {
      dict set region_width $region [expr {$free_x * $area / $shared_area}]
    }
    puts [format "region %-10s %8.1f um2 %6.2f um" $region $area [dict get $region_width $region]]
  }
  set x $core_x0
  set region_box [dict create]
  dict set region_box strip [list $x [set x [expr {$x + [dict get $region_width strip]}]]]
  set x [expr {$x + $sram_halo}]
  set column_x [dict create a [snap $x $site_width $core_x0]]
  set x [expr {[dict get $column_x a] + $sram_width + $sram_halo}]
  dict set region_box channel_ab [list $x [set x [expr {$x + [dict get $region_width channel_ab]}]]]
  set x [expr {$x + $sram_halo}]
  dict set column_x b [snap $x $site_width $core_x0]
  # Columns b and c stand back to back, with a gap between their obstructions
  # that the router accepts. On the next site, 14 nm apart, and one site later,
  # 68 nm apart, it left a spacing marker on M4 along each pair.
  dict set column_x c [expr {[dict get $column_x b] + ceil(($sram_width + $sram_pair_gap) / $site_width) * $site_width}]
  set x [expr {[dict get $column_x c] + $sram_width + $sram_halo}]
  dict set region_box middle [list $x [set x [expr {$x + [dict get $region_width middle]}]]]
  dict set region_box east [list $x [expr {$core_x0 + $core_width}]]

  # SRAM ROWS
  # Rows of SRAMs share the column height evenly, the outer ones flush with the
  # core. Origins sit on the row and site grid, and on the M4 track pitch so
  # that every signal pin lands on a track.
  set y_grid 2.16   ;# rows and M4 tracks meet every 2.16 um
  set sram_place [dict create]
  foreach {column orient links} $sram_columns {
    set count [llength $links]
    set step [expr {($core_height - $sram_height) / ($count - 1)}]
    for {set row 0} {$row < $count} {incr row} {
      set y [expr {$core_y0 + floor($row * $step / $y_grid) * $y_grid}]
      dict set sram_place [lindex $links $row] [list [dict get $column_x $column] $y]
    }
  }
}

# MACROS
set placed {}
foreach {column orient links} $sram_columns {
  foreach link $links {
    lassign [dict get $sram_place $link] x y
    place_macro -macro_name [[sram_of_link $block $link] getName] -location [list $x $y] -orientation $orient -exact
    [sram_of_link $block $link] setPlacementStatus LOCKED
    lappend placed [list $link $column $orient $x $y]
  }
}

# REGION GUIDE
# The input port registers are held to the west strip. Without it the placer
# pulls a quarter of them up to 75 um inward, toward the SRAM pins. The placer
# also keeps every other cell out of a region, so the strip has no other use
# and the east, where the crossbar shares the room, gets no region.
set inputs {}
dict for {name flag} $port_registers {
  lappend inputs [$block findInst $name]
}
lassign [dict get $region_box strip] x0 x1
set region [odb::dbRegion_create $block input_ports]
odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($core_y0 * $dbu)}] \
  [expr {round($x1 * $dbu)}] [expr {round(($core_y0 + $core_height) * $dbu)}]
set group [odb::dbGroup_create $region input_ports]
foreach inst $inputs {
  $group addInst $inst
}
puts "guide input_ports: [llength $inputs] registers in x $x0 to $x1 um"

# PINS
source [file join [file dirname [info script]] pins.tcl]
set planned {}
foreach band $pin_bands {
  lassign $band edge layers start end pins
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $pins $i]
    set fraction [expr {$count == 1 ? $start : $start + ($end - $start) * $i / ($count - 1.0)}]
    set layer [lindex $layers [expr {$i % [llength $layers]}]]
    switch -- $edge {
      west  { set location [list 0 [expr {$fraction * $die_height}]] }
      east  { set location [list $die_width [expr {$fraction * $die_height}]] }
      south { set location [list [expr {$fraction * $die_width}] 0] }
    }
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin plan names $name, which the netlist does not have"
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend planned $name
  }
}
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $planned [$bterm getName]] < 0 && [$bterm getSigType] ni {POWER GROUND}} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# FLOORPLAN RECORD
set record [open $out_dir/floorplan_record.tcl w]
puts $record "set fp_die {0 0 $die_width $die_height}"
puts $record "set fp_core {$core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]}"
puts $record "set fp_cell_area $cell_area"
puts $record "set fp_grown_area $grown_area"
puts $record "set fp_regions {$region_box}"
puts $record "set fp_srams {$placed}"
close $record

write_db $out_dir/floorplan.odb
