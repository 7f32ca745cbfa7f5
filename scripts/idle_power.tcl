# Power of the busy and idle windows of the workload run, from the simulator's dump.
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# parasitics: a block's file once for each copy, then the level's own nets
if {$::env(POWER_BLOCK) ne ""} {
  foreach block [get_cells -filter "ref_name == $::env(POWER_BLOCK)" *] {
    read_spef -path [get_full_name $block] $::env(POWER_BLOCK_SPEF)
  }
}
read_spef $::env(POWER_SPEF)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)

set out $::env(POWER_OUT)
foreach {window begin end} $::env(POWER_WINDOWS) {
  read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_DUMP)
  report_activity_annotation > $out/${window}_activity.rpt
  report_power -digits 6 > $out/$window.rpt
}
