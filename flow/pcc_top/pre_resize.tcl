source $::env(FLOW_DIR)/pcc_top/scan_enable.tcl
source $::env(FLOW_DIR)/pcc_top/port_buffers.tcl
