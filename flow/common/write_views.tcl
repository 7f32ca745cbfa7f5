# One corner a session: with several loaded, every view would take the slow clock to
# output and hide hold at the level above.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::views_without_drivers 1
if {$::env(VIEW_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
