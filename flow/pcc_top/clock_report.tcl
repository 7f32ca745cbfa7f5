# One corner a session, as the slice's views are written.
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_WIRES) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  source $::env(FLOW_REPO)/flow/common/clock_wires.tcl
  estimate_parasitics -placement
}
source $::env(FLOW_REPO)/flow/pcc_top/clock_arrivals.tcl

foreach clock {clk ring_clk} {
  lassign [clock_arrivals $::env(REPORT_VIEW) $clock] pins inside registers
  set pins [lsort -real $pins]
  set registers [lsort -real $registers]
  puts [format "%s %s: slice pins %.1f to %.1f ps, slice registers %.1f ps (mean), top registers %.1f to %.1f ps (mean %.1f)" \
    $::env(REPORT_CORNER) $clock [lindex $pins 0] [lindex $pins end] [mean $inside] \
    [lindex $registers 0] [lindex $registers end] [mean $registers]]
}
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
