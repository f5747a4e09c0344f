# Times in ps and loads in fF, as in the ASAP7 Liberty. The grade's mode files set yapok_fe_mode and
# source this one, which is yapok_fe.common.sdc with the grade's clock and link budgets.

# GRADE
# clk_core runs at 1 GHz. The link partners run at 1 GHz too, and each side of a link keeps
# its 900 MHz share of the cycle, to the nearest 10 ps: 500/1111 of the period gives 450 ps
# for the input-module links both ways, 555/1111 gives 500 ps for output-module cells out
# and 445/1111 gives 400 ps for their credits in. The register port and scan shift keep
# their 10 ns clocks and 4 ns budgets. Paths between the two clocks and from the resets
# are bounded to one core period.
set grade_core_period 1000
set grade_im_in       450
set grade_im_out      450
set grade_om_out      500
set grade_om_in       400
set grade_crossing    1000

# CLOCKS

# Scan shift runs both clocks from the tester at 100 MHz.
if {$yapok_fe_mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $grade_core_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk_core clk_reg}]
}

# DERATES

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macro has only a typical view, so its own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# TEST INPUTS

if {$yapok_fe_mode eq "shift"} {
  # Shift: the tester holds scan_en and scan_mode high.
  set_case_analysis 1 [get_ports {scan_en scan_mode}]
  # The tester also holds both resets inactive while it shifts. With scan_mode high they bypass
  # their synchronisers and reach the flops only in capture, which is not a timed mode.
  set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]
} else {
  # Functional operation holds scan_en and scan_mode low.
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# PORT DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT DELAYS

# Budgets count from the mean clock arrival at the registers, once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

set west_in [get_ports {im_valid[*] im_sop[*] im_data[*]}]
set west_out [get_ports {im_credit[*]}]
set east_in [get_ports {om_credit[*]}]
set east_out [get_ports {om_valid[*] om_sop[*] om_data[*]}]
set south_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set south_out [get_ports {reg_ack reg_rdata[*]}]
# Chain 12 holds the register-port flops alone (the layout's scan settings), so its ends are
# timed against clk_reg and the other chains' against clk_core.
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 13 14 15}
set scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
set reg_scan_in [get_ports {scan_in[12]}]
set reg_scan_out [get_ports {scan_out[12]}]
set test_in [get_ports {scan_en scan_mode}]
set resets [get_ports {rst_core_n rst_reg_n}]

if {$yapok_fe_mode eq "shift"} {
  # tester budget, 40% of the shift period each way
  foreach ports [list $west_in $east_in $scan_in $test_in] {
    set_input_delay {*}$core -max 4000 $ports
    set_input_delay {*}$core -min 0 $ports
  }
  foreach ports [list $west_out $east_out $scan_out] {
    set_output_delay {*}$core -max 4000 $ports
    set_output_delay {*}$core -min 0 $ports
  }
  set_input_delay {*}$reg -max 4000 $south_in
  set_input_delay {*}$reg -min 0 $south_in
  set_output_delay {*}$reg -max 4000 $south_out
  set_output_delay {*}$reg -min 0 $south_out
  set_input_delay {*}$reg -max 4000 $reg_scan_in
  set_input_delay {*}$reg -min 0 $reg_scan_in
  set_output_delay {*}$reg -max 4000 $reg_scan_out
  set_output_delay {*}$reg -min 0 $reg_scan_out
  set_input_delay {*}$core -max 0 [get_ports rst_core_n]
  set_input_delay {*}$core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$reg -max 0 [get_ports rst_reg_n]
  set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]
} else {
  # input-module links
  set_input_delay {*}$core -max $grade_im_in $west_in
  set_input_delay {*}$core -min 0 $west_in
  set_output_delay {*}$core -max $grade_im_out $west_out
  set_output_delay {*}$core -min 0 $west_out

  # output-module links
  set_output_delay {*}$core -max $grade_om_out $east_out
  set_output_delay {*}$core -min 0 $east_out
  set_input_delay {*}$core -max $grade_om_in $east_in
  set_input_delay {*}$core -min 0 $east_in

  # register port
  set_input_delay {*}$reg -max 4000 $south_in
  set_input_delay {*}$reg -min 0 $south_in
  set_output_delay {*}$reg -max 4000 $south_out
  set_output_delay {*}$reg -min 0 $south_out

  # The scan ports carry nothing in this mode. They get the link budget so that the chain ends stay timed.
  foreach ports [list $scan_in $test_in] {
    set_input_delay {*}$core -max $grade_im_in $ports
    set_input_delay {*}$core -min 0 $ports
  }
  set_output_delay {*}$core -max $grade_im_out $scan_out
  set_output_delay {*}$core -min 0 $scan_out
  set_input_delay {*}$reg -max 4000 $reg_scan_in
  set_input_delay {*}$reg -min 0 $reg_scan_in
  set_output_delay {*}$reg -max 4000 $reg_scan_out
  set_output_delay {*}$reg -min 0 $reg_scan_out

  # resets
  set_input_delay {*}$core -max 0 [get_ports rst_core_n]
  set_input_delay {*}$core -min 0 [get_ports rst_core_n]
  set_input_delay {*}$reg -max 0 [get_ports rst_reg_n]
  set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]

  # Both resets are asynchronous and enter two-flop synchronisers, so their delay is bounded to one
  # core period and their hold check is dropped. The bound ends at clocked pins: a scan bypass mux
  # that scan_mode holds would otherwise end a path of its own, and where synthesis merges the mux
  # into later gates the bound also covers the pin to the reset tree.
  set_max_delay $grade_crossing -ignore_clock_latency -from $resets -to [get_clocks {clk_core clk_reg}]
  set_false_path -hold -from $resets
}

# CLOCK CROSSINGS

# clk_core and clk_reg are asynchronous in both modes. Every path between them ends in a two-flop
# synchroniser or in data that one qualifies two cycles later, so it is bounded to one core period
# and its hold check is dropped. Scan chains must not cross between the two clocks for this reason.
set_max_delay $grade_crossing -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay $grade_crossing -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
