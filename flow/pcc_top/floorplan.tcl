source $::env(FLOW_REPO)/flow/pcc_top/slices.tcl
source $::env(FLOW_REPO)/flow/common/scan_swap.tcl
