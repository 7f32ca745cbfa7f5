# stages that read the top's own scripts
TOP_SCRIPTS := $(FLOW_REPO)/flow/pcc_top
$(FLOW_RESULTS)/4_cts.odb: $(TOP_SCRIPTS)/clock_trunk.tcl $(TOP_SCRIPTS)/post_cts.tcl $(FLOW_REPO)/flow/common/post_cts.tcl
