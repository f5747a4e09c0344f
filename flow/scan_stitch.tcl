set previous_stage global_place
source [file join [file dirname [info script]] load_stage.tcl]
source [file join [file dirname [info script]] units.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# SCAN FLOPS BY PLACE
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  lappend flops [list $inst $x $y $clock]
}
set total [llength $flops]
if {$total < $scan_chains} {
  error "only $total scan flops for $scan_chains chains"
}

# CHAINS
# The two clocks are asynchronous in shift too, so no chain may cross between
# them. The register port flops get a chain of their own, and the core flops
# are cut into equal groups from west to east for the others. Each chain
# climbs the western half of its group and comes back down the eastern half,
# so both of its ends are at the south edge.
proc snake {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set up   [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [concat $up $down]
}
set core_flops {}
set reg_flops {}
foreach flop $flops {
  switch -- [lindex $flop 3] {
    clk_core {
      lappend core_flops $flop
    }
    clk_reg {
      lappend reg_flops $flop
    }
    default {
      error "scan flop [plain_name [[lindex $flop 0] getName]] has no clock from clk_core or clk_reg"
    }
  }
}
set core_flops [lsort -integer -index 1 $core_flops]
set core_count [llength $core_flops]
set groups [expr {$scan_chains - 1}]
set chains {}
set group 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $reg_chain} {
    lappend chains [snake $reg_flops]
    continue
  }
  set first [expr {$group * $core_count / $groups}]
  set last  [expr {($group + 1) * $core_count / $groups - 1}]
  lappend chains [snake [lrange $core_flops $first $last]]
  incr group
}

# The last flop drives scan_out and must not be a synchroniser's first stage.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set tail [expr {[llength $order] - 1}]
  while {[string match $sync_first_stage [plain_name [[lindex $order $tail 0] getName]]]} {
    incr tail -1
  }
  if {$tail != [llength $order] - 1} {
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    lset chains $chain $order
  }
}

# STITCHING
# SDFH has only QN, so every flop inverts the chain. Each flop's parity is the
# number of inversions between scan_in and its D side, which the shift test
# needs to predict what comes out.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set record [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  puts $record "chain $chain length [llength $order] scan_in\[$chain\] scan_out\[$chain\] inversions [llength $order]"
  set parity 0
  foreach flop $order {
    set inst [lindex $flop 0]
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

  # The last QN reaches scan_out through a buffer of its own, which also
  # replaces the constant that drove the port until now. The constant's
  # buffer and its tie cell go, or the port's old net keeps a second driver.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  $out_port disconnect
  set out_net [$block findNet "scan_out\[$chain\]"]
  if {$out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      set constant [$iterm getInst]
      foreach input [$constant getITerms] {
        set tie_net [$input getNet]
        if {[$input isInputSignal] && $tie_net ne "NULL"} {
          $input disconnect
          if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
          }
        }
      }
      odb::dbInst_destroy $constant
    }
    odb::dbNet_destroy $out_net
  }
  set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  lassign [[lindex $order end 0] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
close $record
puts "scan: $total flops, [llength $reg_flops] of them on clk_reg in chain $reg_chain, the others in chains of [expr {$core_count / $groups}] to [expr {($core_count + $groups - 1) / $groups}]"

global_connect
write_db $out_dir/scan_stitch.odb
