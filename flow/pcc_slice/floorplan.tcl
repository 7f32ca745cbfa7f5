source $::env(FLOW_REPO)/flow/pcc_slice/macros.tcl
source $::env(FLOW_REPO)/flow/common/scan_swap.tcl
