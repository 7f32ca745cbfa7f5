# memories onto the register tree
# Each memory gets a buffer of its own beside its clock pins, driven from the net above
# its partner register's leaf buffer, so that it is clocked at that leaf's level without
# loading the leaf and slowing its registers' clock edges.
if {[info exists ::macro_clock_partners]} {
  set block [ord::get_db_block]
  set buffers {}
  foreach item $::macro_clock_partners {
    lassign $item macro pin partner
    set inst [$block findInst $macro]
    if {![dict exists $buffers $macro]} {
      set leaf [[[$block findInst $partner] findITerm CLK] getNet]
      set leaf_buffer [[$leaf getFirstOutput] getInst]
      set feed [[$leaf_buffer findITerm A] getNet]
      set name "clkbuf_macro_[dict size $buffers]"
      set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      set box [[$inst findITerm $pin] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      dict set buffers $macro $net
    }
    [$inst findITerm $pin] connect [dict get $buffers $macro]
  }
  global_connect
  puts "macro clocks: [llength $::macro_clock_partners] memory clock pins back on the register tree through [dict size $buffers] buffers"
}

# The port budgets count from the mean arrival of the built tree, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_REPO)/flow/common/clock_wires.tcl
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
check_placement -verbose
