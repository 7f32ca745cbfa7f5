# memories onto the leaves of their partner registers
if {[info exists ::macro_clock_partners]} {
  set block [ord::get_db_block]
  foreach item $::macro_clock_partners {
    lassign $item macro pin partner
    set leaf [[[$block findInst $partner] findITerm CLK] getNet]
    [[$block findInst $macro] findITerm $pin] connect $leaf
  }
  puts "macro clocks: [llength $::macro_clock_partners] memory clock pins back on the register tree"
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
