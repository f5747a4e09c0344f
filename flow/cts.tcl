set previous_stage place
source [file join [file dirname [info script]] load_corners.tcl]
source [file join [file dirname [info script]] units.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well
# before the registers. They are taken off the clock here and hung on the
# register tree once it stands.
set sram_clocks {}
foreach inst [sram_insts $block] {
  set iterm [$inst findITerm $sram_clock_pin]
  lappend sram_clocks [list $inst [$iterm getNet]]
  $iterm disconnect
}

# TREES
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -max_slew $clock_max_slew \
  -max_sink_slew $clock_max_sink_slew -sink_clustering_size $clock_cluster_size

# A clock of few registers can be left without a tree, which sign-off refuses.
set reg_port [$block findBTerm clk_reg]
set reg_net  [$reg_port getNet]
set reg_loads [llength [$reg_net getITerms]]
foreach iterm [$reg_net getITerms] {
  if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} {
    insert_buffer -net [$reg_net getName] -buffer_cell $reg_clock_buffer \
      -buffer_name clk_reg_root -net_name clk_reg_tree
    break
  }
}
puts "clk_reg: [llength [[$reg_port getNet] getITerms]] loads on the port net, $reg_loads before"

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, of the same cell as
# the nearest leaf buffer and fed from that buffer's input net, so the SRAM is
# clocked at the depth of the registers. Hung straight on a leaf net, its pin
# load slowed the registers of that leaf by up to 60 ps.
proc tree_buffers {block root} {
  set buffers {}
  set front [list [[$block findBTerm $root] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $buffers
}
proc drives_flops {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_flop [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set leaf_buffers {}
foreach inst [tree_buffers $block clk_core] {
  if {[drives_flops $inst]} {
    lappend leaf_buffers $inst
  }
}
puts "clk_core: [llength $leaf_buffers] leaf buffers outside the clock gates"
foreach pair $sram_clocks {
  lassign $pair inst old_net
  set pin [$inst findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e12
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $sram_clock_lead} {incr level} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set feed [[$driver findITerm A] getNet]
  }
  set link [regsub -all {\D+} [plain_name [$inst getName]] {}]
  set buffer [odb::dbInst_create $block [$best getMaster] "clk_sram_buffer_$link"]
  set net [odb::dbNet_create $block "clk_sram_$link"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set box [$inst getBBox]
  set halo [expr {round($sram_halo * $dbu)}]
  if {$px - [$box xMin] > [$box xMax] - $px} {
    set x [expr {[$box xMax] + $halo}]
  } else {
    set x [expr {[$box xMin] - $halo - [[$best getMaster] getWidth]}]
  }
  $buffer setLocation $x [expr {round($py)}]
  $buffer setPlacementStatus PLACED
  puts [format "sram %s on its own %s, fed from the leaf buffer %.1f um away" \
    [plain_name [$inst getName]] [[$best getMaster] getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# SCAN ORDER BY LEAF
# The chains were stitched before the tree existed. A variant that sets scan_order_by_leaf
# restitches them here, so that neighbours in a chain share a leaf buffer where they can.
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source [file join [file dirname [info script]] scan_restitch.tcl]
}

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $sdc_func
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# PORT INPUT HOLD
# Inputs arrive at the mean clock arrival with no minimum delay, so every
# register fed straight from a pin misses hold by the derates on its clock
# path (a tenth of the insertion) plus its hold time. Hold repair leaves
# these port nets alone (RSZ-0064 at -58 ps), so chains of hold cells are put
# in front of each such pin, one cell a round, until it meets the margin.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk_core clk_reg}} {
    lappend inputs $port
  }
}
# The west strip is a region of the input registers alone, and the cells
# beside it are SRAMs, so the region is dissolved to let the chains use the
# room that is left in it and spill over its edges. The registers stay where
# they were placed.
set group [$block findGroup input_ports]
if {$group ne "NULL"} {
  set region [$group getRegion]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
set chained 0
for {set round 0} {$round < $port_hold_rounds} {incr round} {
  set short {}
  foreach port $inputs {
    set net [$block findNet [get_full_name $port]]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slack_min] < $hold_margin} {
        lappend short [list $iterm $pin]
      }
    }
  }
  if {![llength $short]} {
    break
  }
  # A variant that lists port_hold_steps (cells with their delay at FF, smallest first) takes
  # the smallest cell that covers what a pin still lacks, rather than one more of the largest.
  foreach item $short {
    lassign $item iterm pin
    lassign [$iterm getAvgXY] found x y
    set cell $port_hold_cell
    if {[info exists port_hold_steps]} {
      set lacking [expr {$hold_margin - [get_property $pin slack_min]}]
      foreach {step delay} $port_hold_steps {
        set cell $step
        if {$delay >= $lacking} {
          break
        }
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name port_hold -net_name port_hold \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr chained
  }
  estimate_parasitics -placement
  puts "port hold round $round: [llength $short] pins short of the margin"
}
puts "port hold: $chained hold cells in front of input registers"
detailed_placement

# TIMING REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_pct
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $out_dir/cts.odb
