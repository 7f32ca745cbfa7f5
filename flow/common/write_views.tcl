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
# The extraction reaches the timer only with -for_timing. Without it the views were
# written from unloaded wires, and a slice's clock tree read 45 ps early at the fast corner.
if {$::env(VIEW_WIRES) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)

# hand-off files of the corner
if {[info exists ::env(VIEW_SPEF)]} {
  write_spef $::env(VIEW_SPEF)
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_VERILOG)]} {
  write_verilog $::env(VIEW_VERILOG)
}
