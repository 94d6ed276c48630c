# Top constraints

source /opt/signoff/sdc.tcl

# Pick the mode
# Sign-off names func or shift. The implementation flow names neither and
# runs func with scan_en and test_mode free, so that shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "unknown SIGNOFF_MODE $mode"
}

# core_clk and cfg_clk
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 889.0
}
set cfg_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# Test controls
# Functional mode holds scan off and the SRAMs enabled. The flow holds only
# test_mode and leaves scan_en free, so that shift paths get hold repair.
# Left free, test_mode would open the core reset's test bypass, a path from
# core_rst_n to the ready outputs that only the shift mode has. The flow
# lifts the case analysis for its placement repair alone, which skips a net
# held constant (flow/mtr_top/pre_resize.tcl).
if {$mode in {flow func}} {
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode moves the chains with the SRAMs held idle and the resets taken from the pins.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port electrical environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {lk_req_ready lk_rsp_valid lk_rsp_links*}]
set_load 10 [get_ports {reach_ready irq}]
set_load 5 [get_ports {reg_ack reg_rdata*}]
set_load 5 [get_ports scan_out*]
set_max_transition 150 [current_design]
set_max_transition 70 -clock_path [all_clocks]

# Port budgets, against the mean clock arrival at the registers
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Lookup requests and responses
set lookup_in [get_ports {lk_req_valid* lk_req_group*}]
set lookup_out [get_ports {lk_req_ready* lk_rsp_valid* lk_rsp_links*}]
set_input_delay {*}$core -max 350 $lookup_in
set_input_delay {*}$core -min 0 $lookup_in
set_output_delay {*}$core -max 350 $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# Reachability intake and link state
set south_in [get_ports {reach_valid reach_dest* reach_mask* link_up*}]
set_input_delay {*}$core -max 480 $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max 480 [get_ports reach_ready]
set_output_delay {*}$core -min 0 [get_ports reach_ready]

# Interrupt
set_output_delay {*}$core -max 400 [get_ports irq]
set_output_delay {*}$core -min 0 [get_ports irq]

# Register port on cfg_clk
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg -max 4000 $register_in
set_input_delay {*}$cfg -min 0 $register_in
set_output_delay {*}$cfg -max 4000 $register_out
set_output_delay {*}$cfg -min 0 $register_out

# Scan, chains 0 to 7 on core_clk and chain 8 on cfg_clk
set test_budget [expr {0.4 * $core_period}]
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max $test_budget $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max $test_budget $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set cfg_test_budget [expr {0.4 * $cfg_period}]
set_input_delay {*}$cfg -max $cfg_test_budget [get_ports {scan_in[8]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$cfg -max $cfg_test_budget [get_ports {scan_out[8]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[8]}]

# scan_en changes only with the 10 ns test clock. Where the flow leaves it
# free, its paths get eleven core cycles, still inside one test period, and
# keep their hold check at the launch edge. It also reaches the cfg_clk chain,
# where the bound of the register port's crossing below would otherwise take
# the multicycle's place.
if {$mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  set_max_delay [expr {11 * $core_period}] -from [get_ports scan_en] -to [get_clocks cfg_clk]
}

# Resets
# Both resets assert asynchronously through their synchronizers, and the core
# reset also lowers the ready outputs in the cycle it falls. Each is bounded by
# one period of its own clock and has no hold check, because its timing
# against the clock is free. The delays take no reference pin: its clock
# arrival would count into the bound, which ignores clock latency only at
# the capture end.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Register port crossings
# cfg_clk and core_clk are asynchronous. The request and acknowledge pass
# through synchronizers, with address and data held stable between them, so
# each direction is bounded by one core_clk period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
