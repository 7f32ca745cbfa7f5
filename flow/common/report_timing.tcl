# Timing of a saved stage in functional mode, slow corner for setup and fast for hold.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)
if {$::env(STAGE_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(STAGE_WIRES) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

report_tns -max
report_wns -max
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 2 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_design_area
