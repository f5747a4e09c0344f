# Each band spreads its pins evenly from start to end, given as fractions of
# the edge from its south or west corner, and alternates them over the layers.

proc bits {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

set pin_bands {}

# WEST EDGE, INPUT-MODULE LINKS
# Link order follows the SRAM slots from south to north, so each band faces its buffer.
for {set link 0} {$link < 10} {incr link} {
  set pins [list "im_credit\[$link\]" "im_valid\[$link\]" "im_sop\[$link\]"]
  lappend pins {*}[bits im_data [expr {128 * $link}] [expr {128 * $link + 127}]]
  lappend pin_bands [list west {M4 M6} [expr {($link + 0.05) / 10.0}] [expr {($link + 0.95) / 10.0}] $pins]
}

# EAST EDGE, OUTPUT-MODULE LINKS
for {set link 0} {$link < 10} {incr link} {
  set pins [list "om_credit\[$link\]" "om_valid\[$link\]" "om_sop\[$link\]"]
  lappend pins {*}[bits om_data [expr {128 * $link}] [expr {128 * $link + 127}]]
  lappend pin_bands [list east {M4 M6} [expr {($link + 0.05) / 10.0}] [expr {($link + 0.95) / 10.0}] $pins]
}

# SOUTH EDGE, CLOCKS AND RESETS
lappend pin_bands [list south {M7} 0.500 0.500 {clk_core}]
lappend pin_bands [list south {M7} 0.470 0.480 {rst_core_n scan_mode}]
lappend pin_bands [list south {M7} 0.520 0.530 {scan_en rst_reg_n}]
lappend pin_bands [list south {M7} 0.690 0.690 {clk_reg}]

# SOUTH EDGE, REGISTER PORT
# The band stays east of the SRAM columns: under them, the pins could only
# reach the register file along the 2 um strip below the bottom SRAMs.
set reg_pins [list reg_req reg_we {*}[bits reg_addr 0 11] {*}[bits reg_wdata 0 31] reg_ack {*}[bits reg_rdata 0 31]]
lappend pin_bands [list south {M5} 0.700 0.900 $reg_pins]

# SOUTH EDGE, SCAN CHAINS
# Chain k runs in the k-th sixteenth of the width from the west, and starts and ends at its pins.
for {set chain 0} {$chain < 16} {incr chain} {
  set centre [expr {($chain + 0.5) / 16.0}]
  lappend pin_bands [list south {M7} [expr {$centre - 0.004}] [expr {$centre + 0.004}] \
    [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
