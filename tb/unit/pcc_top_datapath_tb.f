rtl/pcc_pkg.sv
rtl/pcc_sync.sv
rtl/pcc_reset_sync.sv
rtl/pcc_register_slice.sv
rtl/pcc_ingress.sv
rtl/pcc_input_fifo.sv
rtl/pcc_egress.sv
rtl/pcc_top_ring.sv
rtl/pcc_ring_node.sv
tb/unit/pcc_slice_stub.sv
rtl/pcc_top.sv
tb/unit/pcc_top_datapath_tb.sv
