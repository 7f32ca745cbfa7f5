source $::env(FLOW_REPO)/flow/common/clock_wires.tcl

# Each clock gets a trunk from its port up the middle channel to the spine, and an
# H-tree along the spine to the eight slice pins. The top's own registers hang on a
# tap beside the trunk, where the tree builder takes over.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $output
  return $output
}

# south strip, below the south row of slices
set strip_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_slice"} {
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
    if {$strip_top eq "" || $y < $strip_top} {
      set strip_top $y
    }
  }
}

set strong BUFx12f_ASAP7_75t_L
set column_cell BUFx8_ASAP7_75t_L
set trunk_cells {}

foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]
  set port_x [expr {[[$port getBBox] xCenter] / double($dbu)}]

  # sinks: slice pins by column, registers and clock gates
  set columns {}
  set registers {}
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "pcc_slice"} {
      lassign [$iterm getAvgXY] found x y
      dict lappend columns $x [list $iterm [expr {$y / double($dbu)}]]
    } else {
      lappend registers $iterm
    }
  }
  set column_x [lsort -integer [dict keys $columns]]
  if {[llength $column_x] != 4} {
    error "clock trunk: $clock reaches [llength $column_x] slice columns, not 4"
  }
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
  }

  # spine between the pin rows of the two slice rows
  set pin_y {}
  foreach pins [dict values $columns] {
    foreach pin $pins {
      lappend pin_y [lindex $pin 1]
    }
  }
  set pin_y [lsort -real $pin_y]
  set spine_y [expr {([lindex $pin_y 0] + [lindex $pin_y end]) / 2}]
  set column_dbu $column_x
  set column_x [lmap x $column_x {expr {$x / double($dbu)}}]
  set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
  set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
  set root_x [expr {($west_x + $east_x) / 2}]

  # port to spine, up the middle channel, which has no rows
  set trunk [trunk_buffer ${clock}_port_buffer $strong $port_x [expr {$strip_top - 1.0}] $port_net]
  set spine [trunk_buffer ${clock}_spine_buffer $strong $port_x [expr {[lindex $pin_y 0] + 1.0}] $trunk]

  # H-tree to the slice pins, with a repeater halfway to each half
  if {abs($root_x - $port_x) > 20.0} {
    set root [trunk_buffer ${clock}_root_buffer $strong $root_x $spine_y $spine]
  } else {
    set root $spine
  }
  set west [trunk_buffer ${clock}_west_repeater $strong [expr {($root_x + $west_x) / 2}] $spine_y $root]
  set west [trunk_buffer ${clock}_west_buffer $strong $west_x $spine_y $west]
  set east [trunk_buffer ${clock}_east_repeater $strong [expr {($root_x + $east_x) / 2}] $spine_y $root]
  set east [trunk_buffer ${clock}_east_buffer $strong $east_x $spine_y $east]
  set column 0
  foreach x $column_x key $column_dbu {
    set half [expr {$column < 2 ? $west : $east}]
    set leaf [trunk_buffer ${clock}_column${column}_buffer $column_cell $x $spine_y $half]
    foreach pin [dict get $columns $key] {
      [lindex $pin 0] connect $leaf
    }
    incr column
  }

  # tap of the top's own registers, built out by the tree builder
  set tap [trunk_buffer ${clock}_register_buffer $strong $port_x $spine_y $spine]
  $tap rename ${clock}_registers
  foreach iterm $registers {
    $iterm connect $tap
  }

  foreach name {port_buffer spine_buffer west_repeater west_buffer east_repeater east_buffer
      column0_buffer column1_buffer column2_buffer column3_buffer} {
    lappend trunk_cells ${clock}_${name}
  }
  puts [format "clock trunk: %s to slice columns at x %s, spine at y %.2f, %d register pins on the tap" \
    $clock [join [lmap x $column_x {format %.1f $x}] " "] $spine_y [llength $registers]]
}

if {[$block findInst ring_clk_root_buffer] ne "NULL"} {
  lappend trunk_cells ring_clk_root_buffer
}
if {[$block findInst clk_root_buffer] ne "NULL"} {
  lappend trunk_cells clk_root_buffer
}

# Trunk wires are twice as wide and as far apart as the layer's own, to halve their
# resistance. A plain M5 trunk took 370 ps to the slice pins by the placement estimate,
# against 300 ps in the budget.
create_ndr -name clock_trunk -width {M1:M3 *1 M4:M7 *2 M8:M9 *1} -spacing {M1:M3 *1 M4:M7 *2 M8:M9 *1}
set trunk_nets [lmap name $trunk_cells {string cat $name _out}]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
assign_ndr -ndr clock_trunk -net clk
assign_ndr -ndr clock_trunk -net ring_clk

# The trunk is final; the tree builder and repair must leave it.
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]
