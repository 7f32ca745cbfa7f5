# The top's registers are matched to the registers inside the slices: the arrival at a
# slice pin plus the slice's own insertion, which its timing view gives as the earliest
# and latest clock tree path. Buffers go ahead of the register tap where the registers
# come early, and ahead of the H-tree root where they come late.

source $::env(FLOW_REPO)/flow/pcc_top/clock_arrivals.tcl

proc clock_offset {clock} {
  estimate_parasitics -placement
  lassign [clock_arrivals $::env(SLICE_VIEWS)/pcc_slice_slow.lib $clock] pins inside registers
  set slices [mean $inside]
  set registers [mean $registers]
  puts [format "clock balance: %s slices %.1f ps inside, top registers %.1f ps" $clock $slices $registers]
  return [expr {$slices - $registers}]
}

# One strong buffer between a trunk net and the given loads on it. It stands beside a
# single load, or at the driver where it feeds both halves of the H-tree, so that the
# long wires stay on strong drivers, whose delay the placement estimate gets right.
proc delay_ahead {name net_name loads} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  unset_dont_touch [get_nets $net_name]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  if {[llength $loads] == 1} {
    lassign [[lindex $loads 0] getLocation] x y
  } else {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  set load_names [lmap load $loads {$load getName}]
  unset_dont_touch [get_cells $load_names]
  foreach load $loads {
    set input [$load findITerm A]
    $input disconnect
    $input connect $output
  }
  set_dont_touch [get_cells $load_names]
  assign_ndr -ndr clock_trunk -net ${name}_out
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [list ${name}_out $net_name]]
}

# loads of a trunk net on the register side or on the slice side
proc spine_loads {clock side} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [[$block findNet ${clock}_spine_buffer_out] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set register_side [string match ${clock}_register_* [$inst getName]]
    if {$register_side == ($side eq "registers")} {
      lappend loads $inst
    }
  }
  return $loads
}

foreach clock {clk ring_clk} {
  set offset [clock_offset $clock]
  set step 15.0
  set count 0
  while {abs($offset) > $step / 2 && $count < 40} {
    if {$offset > 0} {
      delay_ahead ${clock}_register_delay$count ${clock}_spine_buffer_out [spine_loads $clock registers]
    } else {
      delay_ahead ${clock}_slice_delay$count ${clock}_spine_buffer_out [spine_loads $clock slices]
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
