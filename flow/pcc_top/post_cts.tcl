# The top's registers are matched to the registers inside the slices: the arrival at a
# slice pin plus the slice's own insertion, which its timing view gives as the earliest
# and latest clock tree path. Buffers go ahead of the register tap where the registers
# come early, and ahead of the H-tree root where they come late.
proc view_table {text start timing_type} {
  set at [string first "timing_type : $timing_type;" $text $start]
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"\)} $template]
  regexp $pattern $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc slice_insertion {clock slew} {
  set file [open $::env(SLICE_VIEWS)/pcc_slice_slow.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$clock\")" $text]
  set early [interpolate [view_table $text $start min_clock_tree_path] $slew]
  set late [interpolate [view_table $text $start max_clock_tree_path] $slew]
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc clock_offset {clock} {
  estimate_parasitics -placement
  set slice_arrivals {}
  foreach pin [get_pins u_slice*/$clock] {
    set arrival [get_property $pin arrival_max_rise]
    lappend slice_arrivals [expr {$arrival + [slice_insertion $clock [get_property $pin slew_max_rise]]}]
  }
  set register_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[string match u_slice* [get_full_name $pin]]} continue
    lappend register_arrivals [get_property $pin arrival_max_rise]
  }
  set slices [mean $slice_arrivals]
  set registers [mean $register_arrivals]
  puts [format "clock balance: %s slices %.1f ps inside, top registers %.1f ps" $clock $slices $registers]
  return [expr {$slices - $registers}]
}

proc delay_ahead {name target} {
  set block [ord::get_db_block]
  set driven [$block findInst $target]
  set input [$driven findITerm A]
  set net [$input getNet]
  unset_dont_touch [get_nets [$net getName]]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  lassign [$driven getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $input disconnect
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  $input connect $output
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [list $name [$net getName]]]
}

foreach clock {clk ring_clk} {
  set offset [clock_offset $clock]
  set step 15.0
  set count 0
  while {abs($offset) > $step / 2 && $count < 40} {
    if {$offset > 0} {
      delay_ahead ${clock}_register_delay$count ${clock}_register_buffer
    } else {
      delay_ahead ${clock}_slice_delay$count ${clock}_root_buffer
    }
    set before $offset
    set offset [clock_offset $clock]
    set step [expr {max(abs($before - $offset), 5.0)}]
    incr count
  }
  puts [format "clock balance: %s matched to %.1f ps with %d delay buffers" $clock $offset $count]
}

report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

source $::env(FLOW_REPO)/flow/common/post_cts.tcl
