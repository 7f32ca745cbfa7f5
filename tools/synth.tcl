# Run as: gatesyn tools/synth.tcl, with the variables that tools/tools.mk exports.
set top $::env(SYNTH_TOP)
set result_dir $::env(SYNTH_RESULT_DIR)
set report_dir $::env(SYNTH_REPORT_DIR)
file delete -force $result_dir/1_2_hints
file mkdir $result_dir $report_dir

# libraries, slow corner; the macros come last because the first file sets the units
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# cells
# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H}
# Macros stay even while nothing reads them yet.
set_design_rules -same_polarity -keep_macros

# registers stay as written, so that every flop of the RTL keeps its name
set_register_policy keep
set_keep_registers

# clock gates on enabled banks
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) -min_bits $::env(SYNTH_CLOCK_GATE_MIN_BITS)

set_thread_count $::env(SYNTH_THREADS)

# design
foreach parameter $::env(SYNTH_PARAMETERS) {
  read_rtl -parameter $parameter
}
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The stages go into the hints folder, where write_hints lists them. Without them the
# check against the RTL finds no register relation on the slice.
synthesize -effort $::env(SYNTH_EFFORT) -stages $result_dir/1_2_hints

# results
report_results
report_results > $report_dir/synth_results.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt
write_netlist $result_dir/1_2_yosys.v

# register hints and the stages for the equivalence check
write_hints $result_dir/1_2_hints
