# Repair slice constraints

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

# core_clk
if {$mode eq "shift"} {
  set core_period 10000.0
} else {
  set core_period 889.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 5 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram Liberty has a typical view only, so its delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_*]

# Test controls
# Functional mode holds scan off and the SRAMs enabled. The flow leaves both
# free: scan_en so that shift paths get hold repair, and test_mode so that
# its net is buffered and repaired like any other, which the placer's repair
# skips on a net held by case analysis.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode moves the chains with the SRAMs held idle.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# Port electrical environment
# The block's timing views are written without the driver, which the model
# would otherwise count into every arc.
if {![info exists ::block_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 150 [current_design]
set_max_transition 70 -clock_path [get_clocks core_clk]

# Port budget
# Every slice port is registered right at the slice edge. The top spends 60% of
# the period on its own register, the spine wire and the crossbars, so the
# slice keeps 40% for the wire between its pins and its port registers.
set core [at_mean_arrival core_clk]
set outside [expr {0.6 * $core_period}]

# Every slice input but the test controls is driven straight from a top
# register, so it changes no earlier than that register's clock-to-output,
# which is over 20 ps at FF.
set earliest 20.0

# Lookup requests and responses
set lookup_in [get_ports {lk_req_valid lk_req_index* lk_req_port*}]
set lookup_out [get_ports {lk_rsp_valid lk_rsp_port* lk_rsp_links* lk_hold}]
set_input_delay {*}$core -max $outside $lookup_in
set_input_delay {*}$core -min $earliest $lookup_in
set_output_delay {*}$core -max $outside $lookup_out
set_output_delay {*}$core -min 0 $lookup_out

# Update channel
set update_in [get_ports upd_*]
set_input_delay {*}$core -max $outside $update_in
set_input_delay {*}$core -min $earliest $update_in

# Sweep status
set status_out [get_ports {sweep_busy init_done}]
set_output_delay {*}$core -max $outside $status_out
set_output_delay {*}$core -min 0 $status_out

# Register access
set access_in [get_ports {acc_valid acc_write acc_addr* acc_wdata*}]
set access_out [get_ports {acc_ready acc_rdata_valid acc_rdata*}]
set_input_delay {*}$core -max $outside $access_in
set_input_delay {*}$core -min $earliest $access_in
set_output_delay {*}$core -max $outside $access_out
set_output_delay {*}$core -min 0 $access_out

# Reset, already synchronized by the top and registered again here
set_input_delay {*}$core -max $outside [get_ports core_rst_n]
set_input_delay {*}$core -min $earliest [get_ports core_rst_n]

# Scan, chained through the top and the other slices on core_clk
set_input_delay {*}$core -max $outside [get_ports scan_in*]
set_input_delay {*}$core -min $earliest [get_ports scan_in*]
set_output_delay {*}$core -max $outside [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Test controls
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $outside $test_controls
set_input_delay {*}$core -min 0 $test_controls

# scan_en and test_mode change only with the 10 ns test clock. Where the flow
# leaves them free, their paths get eleven core cycles, still inside one test
# period, and keep their hold check at the launch edge.
if {$mode eq "flow"} {
  set_multicycle_path -setup 11 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 10 -from [get_ports {scan_en test_mode}]
}
