# CORNERS
# The fast corner has the same cell families and dates as the slow one. The
# SRAM has only its typical view, which serves both.
set fast_libs {}
foreach lib $slow_libs {
  if {[string match *$sram_master* $lib]} {
    lappend fast_libs $lib
    continue
  }
  set fast [string map {_SS_ _FF_} $lib]
  if {![file exists $fast]} {
    error "no fast-corner view beside $lib"
  }
  lappend fast_libs $fast
}

# CLOCK TREE
# SLVT buffers and M5 wire values keep insertion short, which matters here
# because the 5% derates turn a tenth of the insertion into hold to repair at
# every port input. The estimate for clock wires otherwise takes the
# platform's 51 ohm/um, where M5 has 19.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_wire_layer  M5
set clock_max_skew    20        ;# ps, below the 30 ps port window
set clock_max_slew    50        ;# ps at SS, aim of the trunk

# Leaves of 46 to 53 registers in the dense receiver rows read up to 67 ps at
# the typical corner after routing, against the 60 ps allowed at clock pins.
# The limit at the register pins is set at SS, where slews run about a third
# above TT. On the spread placement of density 0.52, clusters of up to 32
# sinks gave 601 leaves, 124 ps at a register (SS) and port registers 46 ps
# from the mean arrival, so clusters are kept to 24 sinks.
set clock_max_sink_slew 75      ;# ps at SS
set clock_cluster_size  24
set sram_clock_pin    clk
# SRAMs are clocked this many tree levels ahead of the registers. Their inputs
# need 50 ps of hold at every corner, which a later clock only adds to.
set sram_clock_lead   1
set reg_clock_buffer  BUFx4_ASAP7_75t_SL

# TIMING REPAIR
# Hold is padded past zero for what extraction moves against the estimate.
# The hold buffers (HB) are barred with the other small cells for synthesis
# and placement, and freed for hold repair, since each port input needs
# 40 to 70 ps of delay.
set hold_margin       12        ;# ps
set hold_cells        {HB*xp67_ASAP7_75t_*}
set hold_buffer_pct   40
set port_hold_cell    HB4xp67_ASAP7_75t_R
set port_hold_rounds  6
set route_setup_margin 0

# ECO
# Hold at the routed stage meets sign-off without margin, so the ECO pads only
# what misses.
set eco_hold_margin   0
set eco_slew_margin   15        ;# percent
set port_buffer       BUFx2_ASAP7_75t_R

# GLOBAL AND DETAILED ROUTE
set route_adjustment  0.25
set clock_layers      M4-M7

# FILL
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# VARIANTS
set variant_settings [file join [file dirname [info script]] settings_route_$flow_variant.tcl]
if {$flow_variant ne "" && [file exists $variant_settings]} {
  source $variant_settings
}
