set previous_stage floorplan
source [file join [file dirname [info script]] load_stage.tcl]

# TAPS
# Rows are cut around the SRAMs at their halo, so no cell ever sits inside it.
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# SHORT ROWS
# The tap pattern skips row pieces shorter than its step, such as the whole
# west strip, so each piece still without a tap gets its own, one every two
# tap distances from half a distance in.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set tap   [[ord::get_db] findMaster $tap_master]
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set found 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {$found} {
    continue
  }
  set site_dbu [[$row getSite] getWidth]
  set step [expr {2 * $tap_distance * $dbu}]
  set first [expr {min($tap_distance * $dbu, ([$box xMax] - [$box xMin]) / 2)}]
  for {set offset $first} {$offset < [$box xMax] - [$box xMin] - [$tap getWidth]} {set offset [expr {$offset + $step}]} {
    set x [expr {[$box xMin] + int($offset / $site_dbu) * $site_dbu}]
    set inst [odb::dbInst_create $block $tap "TAP_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "taps: $added more in row pieces that had none"

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M5 straps feed the rails and the SRAMs' M4 supply pins. Every M5 strap meets
# every M8 strap through a via stack, over the SRAMs too, and M9 carries the
# supply pins, so no M5 segment is fed from one end only.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Stacked cuts on V6 and V8 need wider pitches than the via rules give. A stack
# under the full 1.6 um of an M8 strap leaves M6 pads taller than the 0.64 um
# that M6 allows (M6.W.2), so each stack keeps three rows of cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 3 -max_columns 3
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $sram_halo
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
