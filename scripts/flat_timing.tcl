# Flat timing of the top with every slice copy, one mode and one corner a session.
set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics: the block's file once for each copy, then the top's own nets
set blocks [get_cells -filter "ref_name == $::env(FLAT_BLOCK)" *]
if {[llength $blocks] == 0} {
  error "no instance of $::env(FLAT_BLOCK) in $::env(FLAT_TOP)"
}
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}
read_spef $::env(FLAT_TOP_SPEF)
report_parasitic_annotation > $out/annotation.rpt

# the top's constraints, then any that bound the crossings inside the slices
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}

set figures [open $out/figures.tsv w]
puts $figures "session\t$::env(FLAT_MODE)\t$::env(FLAT_CORNER)\t[sta::time_ui_sta 1.0]"
foreach block $blocks {
  puts $figures "block\t[get_full_name $block]"
}

# worst paths, whole design and across the slice boundaries
set boundary [get_pins -of_objects $blocks]
set count $::env(FLAT_PATHS)
foreach {check delay} {setup max hold min} {
  report_checks -path_delay $delay -group_path_count 1 -format json > $out/worst_$check.json
  report_checks -path_delay $delay -through $boundary -group_path_count $count \
    -endpoint_path_count 1 -format json > $out/boundary_$check.json
  report_checks -path_delay $delay -through $boundary -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/boundary_$check.rpt
  puts $figures "tns_$check\t[format %.4f [total_negative_slack -$delay]]"
}

# clock arrival at every register and at each slice's clock pin
set clock [get_clocks $::env(FLAT_CLOCK)]
set arrivals [open $out/arrivals.tsv w]
foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
  set cell [get_property [get_property $pin instance] ref_name]
  puts $arrivals "register\t[get_full_name $pin]\t$cell\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
foreach block $blocks {
  set pin [get_pins [get_full_name $block]/$::env(FLAT_CLOCK)]
  puts $arrivals "block_clock\t[get_full_name $pin]\t$::env(FLAT_BLOCK)\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $arrivals
close $figures

# Egress and s_axis_tready once more, from the clk port with no outside latency. The
# sign-off budgets count from the mean register arrival; this shows what that reference
# is worth at the ports.
if {$::env(FLAT_MODE) eq "func"} {
  set figures [open $out/figures.tsv a]
  puts $figures "mean_arrival\t[format %.4f [mean_clock_arrival clk]]"
  close $figures

  set egress [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast}]
  set ready [get_ports s_axis_tready]
  set_output_delay -clock clk -max 415 $egress
  set_output_delay -clock clk -min 0 $egress
  set_output_delay -clock clk -max 330 $ready
  set_output_delay -clock clk -min 0 $ready
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -to [concat $egress $ready] -group_path_count 1 -format json > $out/port_clk_$check.json
  }
}
