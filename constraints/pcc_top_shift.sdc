set constraints_dir [file dirname [file normalize [info script]]]

# clk and ring_clk, both shifted at 100 MHz from their own ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source $constraints_dir/pcc_common.sdc

# mode
# Shift holds the scan enable high and the test mode high: clock gates open and the
# reset synchronizers are bypassed, so the raw resets act as timed inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# scan chains by clock
# Chain 5s+4 of slice s and the top's chain 42 shift on ring_clk, all others on clk.
set ring_chains {}
for {set slice 0} {$slice < 8} {incr slice} {
  lappend ring_chains [expr {5 * $slice + 4}]
}
lappend ring_chains 42
set ring_scan_in {}
set ring_scan_out {}
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 43} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}

# clk ports
# Every port is given 40% of the shift period outside.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports [concat {rst_n s_axis_tvalid s_axis_tdata[*] s_axis_tkeep[*] s_axis_tdest[*] s_axis_tlast m_axis_tready} $core_scan_in]]
set core_outputs [get_ports [concat {s_axis_tready s_axis_dest_ready[*] m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast} $core_scan_out]]
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 4000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring_clk ports
set ring_clock [at_mean_arrival ring_clk]
set ring_inputs [get_ports [concat {ring_rst_n ring_in_valid ring_in_frame[*]} $ring_scan_in]]
set ring_outputs [get_ports [concat {ring_out_valid ring_out_frame[*]} $ring_scan_out]]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# crossings
# None at this level: the top's own logic has no path between clk and ring_clk, and
# every crossing lies inside a slice, where it is bounded.
