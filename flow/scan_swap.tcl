set previous_stage pdn
source [file join [file dirname [info script]] load_stage.tcl]
source [file join [file dirname [info script]] units.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE
set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# SWAP FLOPS FOR THEIR SCAN TWINS
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![is_flop $name] || [string match SDF* $name]} {
    continue
  }
  if {[scan_excluded [$inst getName]]} {
    lappend kept [plain_name [$inst getName]]
    continue
  }
  set twin [scan_twin $name]
  if {$twin eq ""} {
    error "flop [plain_name [$inst getName]] is a $name, which has no scan twin"
  }
  set inst [replace_master $block $inst [$db findMaster $twin]]
  [$inst findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept plain: $kept"
if {[llength $kept] != [llength $scan_excluded]} {
  error "expected [llength $scan_excluded] plain synchroniser stages, found [llength $kept]"
}

global_connect
write_db $out_dir/scan_swap.odb
