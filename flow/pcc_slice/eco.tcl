set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ECO_THREADS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

set block [ord::get_db_block]
set db [ord::get_db]
set fill_masters $::env(ECO_FILL_CELLS)

source $::env(FLOW_REPO)/flow/common/eco_steps.tcl

# routing settings of the base flow
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

remove_fillers
set start_cells [cell_state]
set start_pins [net_pins]
puts "start: [dict size $start_cells] cells"
global_route -start_incremental

# link select and root sizes
source $::env(ECO_NETS)
proc select_loads {names} {
  set loads {}
  foreach name $names {
    set select [[ord::get_db_block] findNet $name]
    if {$select eq "NULL"} {
      error "select net $name is not in the database"
    }
    foreach iterm [$select getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}
set select_loads [select_loads $link_select]
set select_inverted_loads [select_loads $link_select_inverted]
puts "link select $link_select drives [llength $select_loads] pins, inverted $link_select_inverted [llength $select_inverted_loads]"
set size_nets {}
foreach name [concat $link_size_a $link_size_a_inverted $link_size_b $link_size_b_inverted] {
  if {$name eq "-"} continue
  if {[$block findNet $name] eq "NULL"} {
    error "size net $name is not in the database"
  }
  lappend size_nets $name
}

# New cells start between the select's driver and the drivers of the sizes; the placer
# then finds each a legal site nearby.
set xs {}
set ys {}
foreach name [concat $link_select $link_select_inverted $size_nets] {
  set driver [[[$block findNet $name] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  lappend xs $x
  lappend ys $y
}
set eco_x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set eco_y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]

# A cell takes its output net's name behind u_, since a netlist reader refuses a cell and
# a net of one name.
proc add_gate {master name pins} {
  global block db eco_x eco_y
  set inst [odb::dbInst_create $block [$db findMaster $master] u_$name]
  dict for {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
  $inst setLocation $eco_x $eco_y
  $inst setPlacementStatus PLACED
  return $inst
}

# size bits that the netlist holds in one polarity only get an inverter
proc polarity {true_list inverted_list side} {
  set true_out {}
  set inverted_out {}
  foreach true $true_list inverted $inverted_list k [lsearch -all $true_list *] {
    if {$true eq "-"} {
      set true link_size_${side}_$k
      add_gate INVx1_ASAP7_75t_R $true [dict create A $inverted Y $true]
    } elseif {$inverted eq "-"} {
      set inverted link_size_${side}_n_$k
      add_gate INVx1_ASAP7_75t_R $inverted [dict create A $true Y $inverted]
    }
    lappend true_out $true
    lappend inverted_out $inverted
  }
  return [list $true_out $inverted_out]
}
lassign [polarity $link_size_a $link_size_a_inverted a] link_size_a link_size_a_inverted
lassign [polarity $link_size_b $link_size_b_inverted b] link_size_b link_size_b_inverted

# bitwise less and equal
# size a is root 0's size and size b is root 1's.
for {set k 0} {$k < 10} {incr k} {
  add_gate NOR2x1_ASAP7_75t_R link_less_$k [dict create A [lindex $link_size_a $k] B [lindex $link_size_b_inverted $k] Y link_less_$k]
  add_gate XNOR2x1_ASAP7_75t_R link_equal_$k [dict create A [lindex $link_size_a $k] B [lindex $link_size_b $k] Y link_equal_$k]
}

# Pairs of groups merge into the higher pair's span. The polarity alternates by level,
# so the levels are AOI21 with NAND2, then OAI21 with NOR2.
proc merge_true {high low span} {
  add_gate AOI21x1_ASAP7_75t_R link_less_n_$span [dict create A1 link_equal_$high A2 link_less_$low B link_less_$high Y link_less_n_$span]
  add_gate NAND2x1_ASAP7_75t_R link_equal_n_$span [dict create A link_equal_$high B link_equal_$low Y link_equal_n_$span]
}
proc merge_inverted {high low span} {
  add_gate OAI21x1_ASAP7_75t_R link_less_$span [dict create A1 link_equal_n_$high A2 link_less_n_$low B link_less_n_$high Y link_less_$span]
  add_gate NOR2x1_ASAP7_75t_R link_equal_$span [dict create A link_equal_n_$high B link_equal_n_$low Y link_equal_$span]
}

# ten bits to one compare
foreach {high low} {9 8 7 6 5 4 3 2 1 0} {
  merge_true $high $low ${high}_$low
}
merge_inverted 9_8 7_6 9_6
merge_inverted 5_4 3_2 5_2
merge_true 9_6 5_2 9_2
merge_inverted 9_2 1_0 9_0

# The new select takes every load of the old one, and the old compare of the roots
# decides only between equal sizes.
if {[llength $link_select] > 0} {
  set old_select [lindex $link_select 0]
} else {
  set old_select link_select_old
  add_gate INVx1_ASAP7_75t_R $old_select [dict create A [lindex $link_select_inverted 0] Y $old_select]
}
set rule [add_gate AO21x1_ASAP7_75t_R link_child_is_a [dict create A1 link_equal_9_0 A2 $old_select B link_less_9_0 Y link_child_is_a]]
set new_select [$block findNet link_child_is_a]
foreach iterm $select_loads {
  $iterm disconnect
  $iterm connect $new_select
}
if {[llength $select_inverted_loads] > 0} {
  add_gate INVx1_ASAP7_75t_R link_child_is_a_n [dict create A link_child_is_a Y link_child_is_a_n]
  set new_select_inverted [$block findNet link_child_is_a_n]
  foreach iterm $select_inverted_loads {
    $iterm disconnect
    $iterm connect $new_select_inverted
  }
}
# link muxes on the new select
# Each mux output keeps its net and polarity, and its old driver is left without a load.
# Inputs of the other polarity than the output's make the mux an inverting one.
if {[$block findNet link_child_is_a_n] eq "NULL"} {
  add_gate INVx1_ASAP7_75t_R link_child_is_a_n [dict create A link_child_is_a Y link_child_is_a_n]
}
set mux_count 0
foreach item $link_muxes {
  lassign $item out out_polarity first first_polarity second second_polarity
  if {$first_polarity ne $second_polarity} {
    add_gate INVx1_ASAP7_75t_R link_mux_in_$mux_count [dict create A $second Y link_mux_in_$mux_count]
    set second link_mux_in_$mux_count
  }
  set master [expr {$first_polarity eq $out_polarity ? "AO22x1_ASAP7_75t_R" : "AOI22x1_ASAP7_75t_R"}]
  set out_net [$block findNet $out]
  [$out_net getFirstOutput] disconnect
  set mux [add_gate $master link_mux_$mux_count [dict create A1 link_child_is_a A2 $first B1 link_child_is_a_n B2 $second]]
  [$mux findITerm Y] connect $out_net
  incr mux_count
}
puts "link rule: [llength [$block getInsts]] instances after the new compare and $mux_count muxes"

legalize $start_cells
reroute [changed_nets $start_cells $start_pins]
extracted_slack "routed with the new rule"

# timing repair at both corners
# Setup keeps 20 ps in hand against the final extraction, first by threshold swaps, which
# move nothing, then by sizing and buffering, whose cells alone are legalized.
# Hold is repaired only where it fails. The base's margin of 10 ps, or even a margin of
# 0, pads endpoints that the change never touched (over a thousand buffers at 10 ps).
set repair_cells [cell_state]
set repair_pins [net_pins]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -sequence vt_swap -verbose
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin -0.1 -verbose
set repaired [changed_nets $repair_cells $repair_pins]
puts "repair changed [llength $repaired] nets"
if {[llength $repaired] > 0} {
  legalize $start_cells
  reroute [changed_nets $repair_cells $repair_pins]
  extracted_slack "routed after repair"
} else {
  global_route -end_incremental
}

# counts against the base database
set final_cells [cell_state]
set added 0
set removed 0
set resized 0
set moved 0
dict for {name state} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  set before [dict get $start_cells $name]
  if {[lindex $before 0] ne [lindex $state 0]} {
    incr resized
  }
  if {[lrange $before 1 end] ne [lrange $state 1 end]} {
    incr moved
  }
}
dict for {name state} $start_cells {
  if {![dict exists $final_cells $name]} {
    incr removed
  }
}
set base_count [dict size $start_cells]
set counts [open $::env(ECO_REPORTS)/eco_cells.rpt w]
foreach {label count} [list added $added removed $removed resized $resized moved $moved] {
  puts $counts [format "cells_%-8s %5d  %.3f%%" $label $count [expr {100.0 * $count / $base_count}]]
}
puts $counts [format "base_cells     %5d" $base_count]
close $counts
puts [exec cat $::env(ECO_REPORTS)/eco_cells.rpt]

# fill and supplies
filler_placement $fill_masters
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb
