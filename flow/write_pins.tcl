source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set stage [expr {[info exists ::env(FLOW_REPORT_STAGE)] ? $::env(FLOW_REPORT_STAGE) : "eco"}]
set database $out_dir/$stage.odb
if {![file isfile $database] || [file size $database] == 0} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# PIN CENTRES
# One line a pin shape. A shape must touch exactly one edge of the die, so an
# unplaced pin or one in a corner stops the run.
set lines {}
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
      continue
    }
    foreach box [$bpin getBoxes] {
      incr shapes
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set edges {}
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
      if {[llength $edges] != 1} {
        lappend problems [format "%s at (%.3f, %.3f) touches %d edges" $name $x $y [llength $edges]]
        continue
      }
      set edge [lindex $edges 0]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend lines [list [lsearch {west south east north} $edge] $along $name $edge \
        [[$box getTechLayer] getName] $x $y]
    }
  }
  if {$shapes == 0} {
    lappend problems "$name has no placed shape"
  }
}
if {[llength $problems] > 0} {
  error "[llength $problems] pins off the edges, first [join [lrange $problems 0 4] {; }]"
}
if {[llength $lines] == 0} {
  error "no signal pins in $database"
}

# ORDER ALONG EACH EDGE
# West and east from south to north, south and north from west to east.
set lines [lsort -real -index 1 [lsort -dictionary -index 2 $lines]]
set lines [lsort -integer -index 0 $lines]
set pin_file $out_dir/$design.pins
set stream [open $pin_file.new w]
puts $stream [format "# %-18s %-5s %-5s %10s %10s" pin edge layer x_um y_um]
foreach line $lines {
  lassign $line rank along name edge layer x y
  puts $stream [format "%-20s %-5s %-5s %10.3f %10.3f" $name $edge $layer $x $y]
}
close $stream
file rename -force $pin_file.new $pin_file
puts "write_pins: [llength $lines] pins in $pin_file"
