source $::env(FLOW_REPO)/flow/pcc_slice/macros.tcl
source $::env(FLOW_REPO)/flow/common/scan_swap.tcl

# root clock gate
# in_valid opens the root gate in the cycle in which it arrives. SLVT takes about 20 ps
# off the gate's enable setup at the slow corner, and the x4 drive shortens the tree
# behind it, which the port budget counts against the gate.
set root_gate [[ord::get_db_block] findInst u_root_gate.u_icg]
if {$root_gate eq "NULL"} {
  error "no root clock gate u_root_gate.u_icg"
}
$root_gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
