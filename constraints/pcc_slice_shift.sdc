set constraints_dir [file dirname [file normalize [info script]]]

# clk and ring_clk, both shifted at 100 MHz from their own ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

source $constraints_dir/pcc_common.sdc

# macros with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# mode
# Shift holds the scan enable high and the test mode high: clock gates open and the
# reset synchronizers are bypassed, so the raw resets act as timed inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl

# clk ports
# The top keeps 55% of the shift period on its side, as in functional mode.
set shift_budget [expr {0.55 * 10000}]
set core_inputs [get_ports {rst_n in_valid in_point[*] in_keep[*] in_last out_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {in_ready out_valid out_label[*] out_keep[*] out_last scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max $shift_budget $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max $shift_budget $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# ring_clk ports, chain 4 included
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] scan_in[4]}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*] scan_out[4]}]
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max $shift_budget $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max $shift_budget $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# crossings between clk and ring_clk
# No chain mixes the clocks. The functional crossings stay bounded as in functional mode,
# from their registers: each raw reset also reaches the other clock's reset synchronizer,
# and that path from a timed port is held to the shift period instead.
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks ring_clk]
set_max_delay 833 -ignore_clock_latency -from [all_registers -clock ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# reset synchronizers
# Test mode hands the raw resets past their synchronizers, so the release of the
# synchronizers' own asynchronous resets decides nothing in shift mode.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] -to [get_pins {u_core_reset.stage*/RESETN u_ring_reset.stage*/RESETN}]
