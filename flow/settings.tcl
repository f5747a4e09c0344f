# DESIGN AND RUN
set design      [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "yapok_fe"}]
set top         yapok_fe
set netlist     [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/synth/$design/synth.v"}]
set sdc_func    [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/yapok_fe.func.sdc"}]
set out_dir     [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/flow/$design"}]
set threads     [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master  fakeram7_64x256
set macro_lefs   [list $platform_dir/lef/$sram_master.lef]

set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib.gz]
  }
  lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/$sram_master.lib

set site          asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_R
set row_height    0.270
set site_width    0.054

# Repair gets no cells of the smallest drives. Scan flops come in only by the
# swap, and clock gates only from the RTL.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# FLOORPLAN
# The outline holds the routed base revision at the target utilization. Its
# cell area is the netlist's, plus the scan swap (measured by query), grown by
# area_growth for what layout adds after that. The first estimate was 1.12:
# placement repair 1.05, the clock tree 1.01 and hold buffers on the SRAM
# inputs 1.055. The routed base came out at 45.09% with it, because the hold
# chains on the input pins add 2,733 cells, so the factor is 1.12 x 45.09 / 44.5.
set utilization_target 0.445
set utilization_ceiling 0.48
set area_growth   1.135
# Once the outline is frozen, the placed design must lie in this band, which
# sits below the target by the tree and hold buffers still to come.
set utilization_frozen 0
set utilization_band  {0.405 0.455}
set die_aspect    1.25
set core_margin   2.16      ;# eight rows, forty sites
# The outline, regions and SRAM places are frozen at RTL freeze in a committed
# file that both revisions read. FLOW_FROZEN=derive sizes a new outline from the
# netlist's area instead, and FLOW_DIE_WIDTH then fixes its width.
set frozen_floorplan [file join [file dirname [info script]] floorplan_frozen.tcl]
if {[info exists ::env(FLOW_FROZEN)] && $::env(FLOW_FROZEN) ne ""} {
  set frozen_floorplan [expr {$::env(FLOW_FROZEN) eq "derive" ? "" : $::env(FLOW_FROZEN)}]
}
set die_width_um [expr {[info exists ::env(FLOW_DIE_WIDTH)] ? $::env(FLOW_DIE_WIDTH) : ""}]

# Three SRAM columns from west to east, and the links that each holds from south to north.
# Column a faces east into the shared channel, b faces west into it, c faces east into the middle.
set sram_columns {
  a MY {0 3 6 9}
  b R0 {1 4 7}
  c MY {2 5 8}
}
set sram_width    33.250
set sram_height   46.800
set sram_halo     2.0       ;# rows are cut this far around each SRAM
set sram_pair_gap 0.2       ;# between the back-to-back columns b and c
set region_density 0.62     ;# density that the input strip is sized for

# PINS
set west_layers  {M4 M6}
set east_layers  {M4 M6}
set south_layers {M5 M7}

# POWER GRID
set rail_width    0.018
set m5_width      0.120
set m5_pitch      5.400
set m5_offset     0.300
set m8_width      1.600
set m8_pitch      10.800
set m8_offset     1.000
set m9_width      1.600
set m9_pitch      10.800
set m9_offset     2.000
set tap_distance  25

# ROUTING
set signal_layers M2-M7
set route_skip_fanout 500   ;# clock nets before the tree

# SCAN
set scan_chains   16
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
# First stages of the reset synchronisers see the raw reset and stay plain flops.
set scan_excluded {
  u_rst_core.u_sync.meta*
  u_rst_reg.u_sync.meta*
  u_rst_handshake.u_sync.meta*
}
# No chain may end on the first stage of any synchroniser.
set sync_first_stage {*sync.meta*}
# Chains of the core clock may differ by this many flops. The register port
# flops fill a chain of their own, which is shorter, and whose pins stand
# below the register port pins.
set chain_margin  1
set reg_chain     12

# PLACEMENT
# The placer swells cells where its route estimate passes 0.9 of capacity, and
# the lower target density leaves it room to. The crossbar's bit slices (ten
# output muxes sharing ten inputs per bit) otherwise pack to 103% of routable
# capacity at the east edge.
set place_density 0.52
set place_route_target 0.9
set setup_margin  0.0

# VARIANTS
# A configuration laid out anew on the released floorplan (FLOW_VARIANT, such as 1ghz or
# spares) may keep settings of its own, read after the released ones: flow/settings_VARIANT.tcl
# here and flow/settings_route_VARIANT.tcl after the route settings. Either file is optional.
# With FLOW_VARIANT unset or empty, nothing changes.
set flow_variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : ""}]
set variant_settings [file join [file dirname [info script]] settings_$flow_variant.tcl]
if {$flow_variant ne "" && [file exists $variant_settings]} {
  source $variant_settings
}
