set constraints_dir [file dirname [file normalize [info script]]]

# clk
create_clock -name clk -period 833 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source $constraints_dir/pcc_common.sdc

# macros with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# mode
# Functional mode holds the scan enable and the test mode low. The flow leaves the scan
# enable free (FLOW_TEST_PORTS_FREE) so that hold repair also sees the shift paths.
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are don't-care in functional mode, where scan_en keeps them off every
# flop, so they are held still rather than given a budget. The flow times them instead,
# because the port buffers and the hold repair of the first link of each chain skip an
# input under case analysis.
if {![info exists ::env(FLOW_TEST_PORTS_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

source /opt/signoff/sdc.tcl

# clk interface
# Every slice port is registered inside the slice. The top takes 55% of the period on
# its side of each boundary path, so the slice keeps 45%.
set core_budget [expr {0.55 * 833}]
set core_inputs [get_ports {in_valid in_point[*] in_keep[*] in_last out_ready}]
set core_outputs [get_ports {in_ready out_valid out_label[*] out_keep[*] out_last}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring_clk interface
set ring_budget [expr {0.55 * 10000}]
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $ring_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $ring_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
# The last flop of each chain drives scan_out as well as its own logic, so the scan
# outputs keep the budgets of their clock's interface in functional mode too.
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -max $core_budget $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$ring_clock -max $ring_budget [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[4]}]
if {[info exists ::env(FLOW_TEST_PORTS_FREE)]} {
  set_input_delay {*}$core_clock -max $core_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
  set_input_delay {*}$ring_clock -max $ring_budget [get_ports {scan_in[4]}]
  set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[4]}]
}

# crossings between clk and ring_clk
# Four-phase handshakes with two-flop synchronizers and held data. The bound keeps
# held data ahead of its request at the far side, whatever the clock trees.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# raw resets
# rst_n and ring_rst_n are asynchronous and reach the reset synchronizers (and, in
# test mode, the logic behind them). The top keeps 55% of one cycle from its port to
# the slice pins, so the slice has the rest, and every synchronizer sees the edge
# within one cycle of the others.
set_max_delay [expr {0.45 * 833}] -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
