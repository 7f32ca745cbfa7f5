set constraints_dir [file dirname [file normalize [info script]]]

# clk
create_clock -name clk -period 833 [get_ports clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source $constraints_dir/pcc_common.sdc

# mode
# Functional mode holds the scan enable and the test mode low. The flow leaves the scan
# enable free (FLOW_TEST_PORTS_FREE) so that hold repair also sees the shift paths.
set_case_analysis 0 [get_ports test_mode]
# The scan inputs are don't-care in functional mode, where scan_en keeps them off every
# flop, so they are held still rather than given a budget.
if {![info exists ::env(FLOW_TEST_PORTS_FREE)]} {
  # scan inputs held still, as said above
  set_case_analysis 0 [get_ports {scan_in[*]}]
  # scan enable low in functional mode
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# ingress from the adjacent front end, s_axis_tready and s_axis_dest_ready included
set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast}]
set_input_delay {*}$core_clock -max 330 $ingress_inputs
set_input_delay {*}$core_clock -min 0 $ingress_inputs
set ingress_outputs [get_ports {s_axis_tready s_axis_dest_ready[*]}]
set_output_delay {*}$core_clock -max 330 $ingress_outputs
set_output_delay {*}$core_clock -min 0 $ingress_outputs

# egress to the tracker across the die, m_axis_tready included
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast}]
set_output_delay {*}$core_clock -max 415 $egress_outputs
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_input_delay {*}$core_clock -max 415 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]

# register ring
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_frame[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*]}]
set_input_delay {*}$ring_clock -max 4500 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4500 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# scan ports
# The chains are read only in shift mode, where the scan outputs are timed. Functional
# mode gives them an output delay but no timing, because the last flop of each chain
# also drives its own logic and the slices' chains pass through the top.
set ring_scan_outputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 43} {incr chain} {
  if {$chain % 5 == 4 || $chain == 42} {
    lappend ring_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend core_scan_outputs "scan_out\[$chain\]"
  }
}
set_output_delay {*}$core_clock 0 [get_ports $core_scan_outputs]
set_output_delay {*}$ring_clock 0 [get_ports $ring_scan_outputs]
# scan outputs are read only in shift mode
set_false_path -to [get_ports {scan_out[*]}]

# crossings
# None at this level: the top's own logic has no path between clk and ring_clk, and
# every crossing lies inside a slice, where it is bounded.

# raw resets
# rst_n and ring_rst_n are asynchronous. The top synchronizes them for its own logic
# and hands them raw to every slice. The bound keeps their spread within one cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The top keeps 55% of the cycle up to the slice pins, and each slice bounds the raw
# resets inside it by the other 45%. The far slices are about 700 um from the port.
set_max_delay 458 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins {u_slice*/rst_n}]
set_max_delay 458 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins {u_slice*/ring_rst_n}]
if {![info exists ::env(FLOW_TEST_PORTS_FREE)]} {
  # no hold check on the raw resets, whose release the synchronizers take
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# shift mode in the flow
# The flow also gives the top's scan inputs and the raw resets the shift mode's least
# delay, so that hold and removal repair cover their paths in that mode.
if {[info exists ::env(FLOW_TEST_PORTS_FREE)]} {
  set_input_delay {*}$core_clock -min 0 [get_ports {rst_n scan_in[40] scan_in[41]}]
  set_input_delay {*}$ring_clock -min 0 [get_ports {ring_rst_n scan_in[42]}]
}
