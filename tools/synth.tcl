set options [dict create -revision yapok_fe -out "" -package "" -threads 4 -slvt_price 0.3 -effort medium \
  -sdc yapok_fe.func.sdc -aim 0.9]
foreach {name value} $argv {
  if {![dict exists $options $name]} { error "synth.tcl: unknown option $name" }
  dict set options $name $value
}
set revision [dict get $options -revision]
if {$revision ni {yapok_fe yapok_fe_crc}} { error "synth.tcl: no revision $revision" }
set out [dict get $options -out]
if {$out eq ""} { set out build/synth/$revision }
set script_dir [file dirname [info script]]
set root [file normalize [file join $script_dir ..]]
file mkdir $out/reports

set_thread_count [dict get $options -threads]

# LIBRARIES

source [file join $script_dir sources.tcl]
foreach lib [concat [std_libs] [macro_libs]] { read_liberty $lib }

# Flops only where the scan swap has a twin: DFFHQN and DFFLQN become SDFH and SDFL, which also have only QN.
# The Q-output, set-reset and latch cells have none. Clock gates come from the RTL alone, and the platform
# bars the fractional sizes.
set_dont_use {
  *x1p*_ASAP7_* *xp*_ASAP7_*
  SDF*_ASAP7_* ICG*_ASAP7_*
  DFFHQx4_ASAP7_* DFFLQx4_ASAP7_* DFFASRHQNx1_ASAP7_* DHLx*_ASAP7_* DLLx*_ASAP7_*
}

# SOURCES

set files [rtl_files $root $revision]
set package [dict get $options -package]
if {$package ne ""} {
  set files [lmap path $files { expr {[file tail $path] eq "yapok_fe_pkg.sv" ? $package : $path} }]
}
if {$revision eq "yapok_fe_crc"} {
  read_rtl -top yapok_fe -define YAPOK_FE_CRC=1 {*}$files
} else {
  read_rtl -top yapok_fe {*}$files
}

# SETTINGS

# Registers keep their names and values for the RTL check at sign-off: none is joined or dropped as constant.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as groups of named cells (g_link[3].u_rx.*) for the floorplan, while logic is optimised across them.
set_keep_hierarchy -all -across

# SLVT counts as this much larger than its twins, so it goes only where timing needs it.
# Paths are mapped against 90% of the period: left to the full period, the area recovery fills
# every path to it and placement has nothing left to spend.
set_layout_estimate -figures [list leak_price [dict get $options -slvt_price] aim [dict get $options -aim]]

# CONSTRAINTS

set sdc_dir [file join $root constraints]
read_sdc -read_dir /opt/signoff [file join $sdc_dir [dict get $options -sdc]]

# The instantiated clock gates stay, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# So do instantiated tie cells. Without this the tie-high of each revision code pair, whose output is
# open, is removed, and the metal change that sets the bit has no cell to connect to.
set ties [get_cells -hierarchical -filter "ref_name =~ TIEHI* || ref_name =~ TIELO*"]
if {[llength $ties]} { set_dont_touch $ties }

# SYNTHESIS

synthesize -effort [dict get $options -effort] -stages $out/stages

# REPORTS

report_results > $out/reports/results.txt
report_design_area > $out/reports/area.txt
report_cell_usage > $out/reports/cell_usage.txt
report_cell_usage -flat > $out/reports/cell_usage_flat.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20 -format end > $out/reports/endpoints.txt
report_checks -path_count 5 > $out/reports/paths.txt
report_check_types > $out/reports/electrical.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt

# threshold flavours by cell count, from the name suffix
set counts [dict create L 0 R 0 SL 0 macro 0]
foreach cell [get_cells -hierarchical *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts macro
  }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set channel [open $out/reports/vt.txt w]
puts $channel "flavour cells share_pct"
foreach vt {L R SL} {
  puts $channel [format "%-7s %6d %6.2f" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / max($total, 1)}]]
}
puts $channel [format "%-7s %6d" other [dict get $counts macro]]
close $channel

# area by unit: the first instance named u_* on each cell's path, or the top
set units [dict create]
foreach cell [get_cells -hierarchical *] {
  set unit top
  foreach level [split [get_full_name $cell] "./"] {
    if {[string match u_* $level]} { set unit $level; break }
  }
  if {![dict exists $units $unit]} { dict set units $unit {cells 0 area 0.0 macros 0 macro_area 0.0} }
  set entry [dict get $units $unit]
  if {[string match fakeram7_* [get_property $cell ref_name]]} {
    dict incr entry macros
    dict set entry macro_area [expr {[dict get $entry macro_area] + [get_property $cell area]}]
  } else {
    dict incr entry cells
    dict set entry area [expr {[dict get $entry area] + [get_property $cell area]}]
  }
  dict set units $unit $entry
}
set channel [open $out/reports/units.txt w]
puts $channel [format "%-12s %8s %10s %7s %10s" unit cells area_um2 macros macro_um2]
foreach unit [lsort [dict keys $units]] {
  set entry [dict get $units $unit]
  puts $channel [format "%-12s %8d %10.1f %7d %10.1f" $unit [dict get $entry cells] [dict get $entry area] \
    [dict get $entry macros] [dict get $entry macro_area]]
}
close $channel

# NETLIST AND CONSTRAINTS

write_register_record -flat $out/reports/registers.tsv

# The SDC as one file, in the mode that synthesis used: the mode file's common part.
set channel [open [file join $sdc_dir [dict get $options -sdc]] r]
set mode_text [read $channel]
close $channel
if {![regexp {([A-Za-z0-9_]+\.common\.sdc)} $mode_text -> common_sdc]} {
  error "synth.tcl: [dict get $options -sdc] sources no common SDC"
}
set channel [open [file join $sdc_dir $common_sdc] r]
set common [read $channel]
close $channel
set channel [open $out/synth.sdc w]
puts $channel "set yapok_fe_mode func"
puts -nonewline $channel $common
close $channel

# The netlist last, so that a run that stops early leaves none newer than its inputs.
write_netlist -flat -paths $out/synth.v
