source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] units.tcl]
set_thread_count $threads

set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set database $out_dir/$stage.odb
file mkdir $out_dir
set report [open $out_dir/targets.txt w]

set failures 0
proc result {ok name detail} {
  global failures report
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  puts $report $line
  puts $line
  if {!$ok} {
    incr failures
  }
}

proc finish {} {
  global failures report
  puts $report "report_targets: $failures failed"
  close $report
  puts "report_targets: $failures failed"
  exit [expr {$failures > 0 ? 1 : 0}]
}

puts $report "design $design, database $database"
if {![file isfile $database] || [file size $database] == 0} {
  result 0 database "no database at $database"
  finish
}
if {[catch {read_db $database} message]} {
  result 0 database "cannot read $database: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_w [um [$core dx]]
set core_h [um [$core dy]]
if {$die_w <= 0 || $die_h <= 0 || $core_w <= 0 || $core_h <= 0} {
  result 0 outline [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_w $die_h $core_w $core_h]
  finish
}
set aspect [expr {$die_h / $die_w}]
result [expr {$aspect >= 1.245 && $aspect <= 1.255}] outline_aspect \
  [format "die height over width %.4f (1.245 to 1.255)" $aspect]
puts $report [format "  die  %.3f x %.3f um, %.1f um2" $die_w $die_h [expr {$die_w * $die_h}]]
puts $report [format "  core %.3f x %.3f um, %.1f um2" $core_w $core_h [expr {$core_w * $core_h}]]

# UTILIZATION AND THRESHOLD MIX
set core_area [expr {$core_w * $core_h}]
set sram_area 0.0
set cell_area 0.0
set cells 0
set vt_cells [dict create SLVT 0 LVT 0 RVT 0]
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  if {[is_physical_only $master]} {
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cells
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_SL$} { dict incr vt_cells SLVT }
    {_ASAP7_75t_L$}  { dict incr vt_cells LVT }
    {_ASAP7_75t_R$}  { dict incr vt_cells RVT }
    default          { lappend unclassified [$master getName] }
  }
}

# Spare and revision cells are counted apart from the function's cells, and stay in the
# utilization, since they occupy sites.
set spare_cells 0
set spare_area 0.0
set revision_cells 0
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match spare_* $name]} {
    incr spare_cells
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  } elseif {[info exists revision_pattern] && $revision_pattern ne "" &&
            [regexp $revision_pattern [string map {/ .} $name]]} {
    incr revision_cells
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
  }
}

set free_area [expr {$core_area - $sram_area}]
if {$cells == 0 || $free_area <= 0} {
  result 0 utilization [format "%d cells, core less SRAMs %.1f um2" $cells $free_area]
} else {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  set ceiling [expr {100.0 * $utilization_ceiling}]
  set target [expr {100.0 * $utilization_target}]
  if {$design eq "yapok_fe"} {
    set against [format "base target %.1f%% (%+.2f points), ceiling %.1f%%" $target [expr {$utilization - $target}] $ceiling]
  } else {
    set against [format "ceiling %.1f%%" $ceiling]
  }
  # A variant may hold itself under the ceiling, as the spares layout does at route 12's figure.
  set limit $ceiling
  if {[info exists utilization_limit]} {
    set limit [expr {100.0 * $utilization_limit}]
    append against [format ", this layout at most %.2f%%" $limit]
  }
  result [expr {$utilization <= $limit}] utilization \
    [format "%.2f%% (%.1f um2 of cells in %.1f um2 of core less SRAMs), %s" $utilization $cell_area $free_area $against]
  puts $report [format "  %d standard cells, core %.1f um2, SRAMs %.1f um2" $cells $core_area $sram_area]
  if {$spare_cells + $revision_cells > 0} {
    puts $report [format "  of them %d spare cells and %d revision cells (%.1f um2, %.2f points), %d for the function" \
      $spare_cells $revision_cells $spare_area [expr {100.0 * $spare_area / $free_area}] \
      [expr {$cells - $spare_cells - $revision_cells}]]
  }
}

# Every standard cell must carry one of the three threshold suffixes, so cells
# of a library named otherwise fail here rather than drop out of the count.
set classified [expr {[dict get $vt_cells SLVT] + [dict get $vt_cells LVT] + [dict get $vt_cells RVT]}]
if {$classified == 0 || [llength $unclassified] > 0} {
  result 0 slvt_share [format "%d cells, SLVT %d, LVT %d, RVT %d, %d of no class (first %s)" $cells \
    [dict get $vt_cells SLVT] [dict get $vt_cells LVT] [dict get $vt_cells RVT] \
    [llength $unclassified] [lrange [lsort -unique $unclassified] 0 2]]
} else {
  set shares [dict map {vt count} $vt_cells {expr {100.0 * $count / $classified}}]
  result [expr {[dict get $shares SLVT] <= 25.0}] slvt_share \
    [format "%.2f%% of %d cells (at most 25%%)" [dict get $shares SLVT] $classified]
  foreach vt {SLVT LVT RVT} {
    puts $report [format "  %-4s %6d cells %6.2f%%" $vt [dict get $vt_cells $vt] [dict get $shares $vt]]
  }
}

# PINS
set edge_layers [dict create west $west_layers east $east_layers south $south_layers]
set groups {
  im_    west  {input-module links}
  om_    east  {output-module links}
  reg_   south {register port}
  clk_   south clocks
  rst_   south resets
  scan_  south scan
}
set counts [dict create]
set pin_problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {prefix edge label} $groups {
    if {[string match ${prefix}* $name]} {
      set expected $edge
      set group $prefix
      break
    }
  }
  if {$expected eq ""} {
    lappend pin_problems "$name belongs to no edge"
    continue
  }
  set placed {}
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] in {PLACED FIXED LOCKED FIRM COVER} && [llength [$bpin getBoxes]] > 0} {
      lappend placed $bpin
    }
  }
  if {[llength $placed] == 0} {
    lappend pin_problems "$name is not placed"
    continue
  }
  foreach bpin $placed {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {$edges ne [list $expected]} {
        lappend pin_problems [format "%s at (%.3f, %.3f) on %s, not on the %s edge alone" $name \
          [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
          [expr {$edges eq "" ? "no edge" : [join $edges " and "]}] $expected]
      } elseif {$layer ni [dict get $edge_layers $expected]} {
        lappend pin_problems "$name on $layer, not on [join [dict get $edge_layers $expected] { or }]"
      } else {
        dict incr counts "$group $layer"
      }
    }
  }
}
set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
result [expr {$pins > 0 && [llength $pin_problems] == 0}] pin_edges \
  [expr {[llength $pin_problems] == 0 ? "$pins pins on their edges and layers" : \
    "[llength $pin_problems] problems, first [join [lrange $pin_problems 0 2] {; }]"}]
foreach {prefix edge label} $groups {
  set line [format "  %-6s %-5s %-20s" ${prefix}* $edge $label]
  foreach layer [dict get $edge_layers $edge] {
    set count [expr {[dict exists $counts "$prefix $layer"] ? [dict get $counts "$prefix $layer"] : 0}]
    append line [format " %s %4d" $layer $count]
  }
  puts $report $line
}

finish
