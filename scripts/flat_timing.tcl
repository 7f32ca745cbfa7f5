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

# port budgets from the top's own registers
# The sign-off command times the top with the slices as macros, so the mean clock arrival
# that the SDC takes for its port budgets counts the top's registers alone. Read flat, the
# same SDC also counts every register inside the slices, which are clocked behind their
# root gates, and moves the reference later. The port delays are therefore set again
# against the top's register nearest the mean of the top's registers.
proc top_sinks {clock blocks} {
  set prefixes [lmap block $blocks { string cat [get_full_name $block] / }]
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} { set gate 1 }
    }
    if {$gate} continue
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} { set inside 1 }
    }
    set time [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    dict set sinks $name [list $inside $time]
  }
  return $sinks
}

write_sdc $out/constraints_read.sdc
set channel [open $out/constraints_read.sdc]
set delays [split [read $channel] \n]
close $channel
set pattern {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$}
set references {}
foreach line $delays {
  if {[regexp $pattern $line -> kind clock pin port]} {
    dict set references $clock $pin
  }
}

set figures [open $out/figures.tsv w]
puts $figures "session\t$::env(FLAT_MODE)\t$::env(FLAT_CORNER)\t[sta::time_ui_sta 1.0]"
set replaced {}
set top_means {}
dict for {clock read_pin} $references {
  set sinks [top_sinks $clock $blocks]
  set top {}
  set every {}
  dict for {name item} $sinks {
    lassign $item inside time
    lappend every $time
    if {!$inside} { dict set top $name $time }
  }
  if {[dict size $top] == 0} {
    error "no register of the top on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top]] / [dict size $top]}]
  set nearest ""
  foreach name [lsort [dict keys $top]] {
    set gap [expr {abs([dict get $top $name] - $mean)}]
    if {$nearest eq "" || $gap < $best} {
      set nearest $name
      set best $gap
    }
  }
  dict set replaced $read_pin $nearest
  dict set top_means $clock $mean
  puts $figures "reference\t$clock\t$nearest\t[format %.4f [dict get $top $nearest]]\t[dict size $top]\t[format %.4f $mean]"
  puts $figures "reference_read\t$clock\t$read_pin\t[format %.4f [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]]\t[llength $every]"
}

set cleared {}
foreach line $delays {
  if {![regexp $pattern $line -> kind clock pin port] || ![dict exists $replaced $pin]} continue
  if {![dict exists $cleared $kind,$clock,$port]} {
    unset_${kind}_delay -clock [get_clocks $clock] [get_ports $port]
    dict set cleared $kind,$clock,$port 1
  }
  eval [string map [list "\{$pin\}" "\{[dict get $replaced $pin]\}"] $line]
}

# a port delay left on the reference as read fails the session
write_sdc $out/constraints.sdc
set channel [open $out/constraints.sdc]
set kept 0
foreach line [split [read $channel] \n] {
  if {[regexp $pattern $line -> kind clock pin port]} {
    incr kept
    if {$pin ni [dict values $replaced]} {
      error "port delay still counts from $pin: $line"
    }
  }
}
close $channel
set read_count [llength [lsearch -all -regexp $delays $pattern]]
if {$kept != $read_count} {
  error "$read_count port delays with a reference pin were read and $kept remain"
}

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

# worst port paths in full, with both clock paths
if {$::env(FLAT_MODE) eq "func"} {
  report_checks -path_delay min -to [all_outputs] -format full_clock_expanded -digits 1 > $out/output_hold.rpt
  report_checks -path_delay max -from [all_inputs] -format full_clock_expanded -digits 1 > $out/input_setup.rpt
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

# Egress and the ingress ready outputs once more, from the clk port with no outside
# latency. The sign-off budgets count from the mean register arrival; this shows what that
# reference is worth at the ports.
if {$::env(FLAT_MODE) eq "func"} {
  set figures [open $out/figures.tsv a]
  puts $figures "mean_arrival\t[format %.4f [dict get $top_means $::env(FLAT_CLOCK)]]"
  close $figures

  set egress [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tkeep[*] m_axis_tdest[*] m_axis_tlast}]
  set ready [get_ports {s_axis_tready s_axis_dest_ready[*]}]
  set_output_delay -clock clk -max 415 $egress
  set_output_delay -clock clk -min 0 $egress
  set_output_delay -clock clk -max 330 $ready
  set_output_delay -clock clk -min 0 $ready
  foreach {check delay} {setup max hold min} {
    report_checks -path_delay $delay -to [concat $egress $ready] -group_path_count 1 -format json > $out/port_clk_$check.json
  }
}
