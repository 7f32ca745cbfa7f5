rtl/pcc_pkg.sv
rtl/pcc_sync.sv
rtl/pcc_reset_sync.sv
rtl/pcc_wake.sv
rtl/pcc_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/pcc_ring_node.sv
tb/unit/pcc_ring_node_tb.sv
