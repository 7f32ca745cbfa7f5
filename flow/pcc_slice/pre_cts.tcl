source $::env(FLOW_REPO)/flow/common/clock_wires.tcl
source $::env(FLOW_REPO)/flow/common/macro_clocks.tcl
