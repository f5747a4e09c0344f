set previous_stage final
set ::clock_tree_built 1
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]

# PARASITICS OF THE ROUTED WIRES
# Read from an extraction made outside this session, which would otherwise
# drop the router's patches from the database that is written at the end.
# The sign-off extraction reads some slews 10% above the report stage's, so
# it is taken when the make rule provides it.
if {[info exists ::env(FLOW_ECO_SPEF_DIR)]} {
  read_spef -corner slow $::env(FLOW_ECO_SPEF_DIR)/SS.spef
  read_spef -corner fast $::env(FLOW_ECO_SPEF_DIR)/FF.spef
} else {
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/final.spef
  }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/eco_limits_before.txt

# REPAIR
# Cells that stand now are locked, so legalisation moves only new and resized ones.
remove_fillers
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend standing $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Every input that switches meets a buffer first. Where a port net also
# reaches logic, the whole net is buffered at the pin.
foreach port [all_inputs] {
  set name [get_full_name $port]
  set net [$block findNet $name]
  if {$name in {clk_core clk_reg} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      insert_buffer -net $name -buffer_cell $port_buffer -buffer_name port_in -net_name port_in
      break
    }
  }
}

# Sign-off's own extraction reads some slews 10% above this one's, so the
# repair keeps a margin under the Liberty limits.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# Drivers of the nets that the sign-off run of the routed layout reads over the
# slew limit are upsized to at least twice their width, because this session's
# timer reads several of them far under it.
if {[info exists ::env(FLOW_ECO_SLEW_REPORT)]} {
  set report [open $::env(FLOW_ECO_SLEW_REPORT)]
  set upsized {}
  foreach line [split [read $report] "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      continue
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [set inst [$driver getInst]] in $upsized} {
      continue
    }
    set master [$inst getMaster]
    if {![regexp {^(.+x)[0-9p]+f?(_ASAP7_75t_[A-Z]+)$} [$master getName] -> family vt]} {
      continue
    }
    set choice ""
    foreach lib [[ord::get_db] getLibs] {
      foreach other [$lib getMasters] {
        if {[regexp "^[string map {. \\.} $family]\[0-9p\]+f?$vt\$" [$other getName]] &&
            [$other getWidth] >= 2 * [$master getWidth] &&
            ($choice eq "" || [$other getWidth] < [$choice getWidth])} {
          set choice $other
        }
      }
    }
    if {$choice ne ""} {
      $inst swapMaster $choice
      lappend upsized $inst
    }
  }
  close $report
  puts "eco: [llength $upsized] drivers upsized from the sign-off slew report"
}
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_pct
foreach inst $standing {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isBlock] && ![is_physical_only [$inst getMaster]]} {
    $inst setPlacementStatus PLACED
  }
}

# Nets of new and resized cells lose their wires and are routed again.
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
}
puts "eco: wires of $touched nets taken up"
global_route -end_incremental -verbose
detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement -verbose
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[is_physical_only $master]} {
      lappend physical [$master getName]
    }
  }
}
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog -remove_cells $physical $out_dir/eco.v
