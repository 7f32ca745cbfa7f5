source $::env(FLOW_REPO)/flow/pcc_slice/macros.tcl
source $::env(FLOW_REPO)/flow/common/scan_swap.tcl

# root clock gate on SLVT
# in_valid opens the root gate in the cycle in which it arrives, and the gate's enable setup
# is the tightest check of that path: SLVT takes about 20 ps off it at the slow corner.
set root_gate [[ord::get_db_block] findInst u_root_gate.u_icg]
if {$root_gate eq "NULL"} {
  error "no root clock gate u_root_gate.u_icg"
}
$root_gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
