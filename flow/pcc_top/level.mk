# stages that read the top's own scripts
TOP_SCRIPTS := $(FLOW_REPO)/flow/pcc_top
$(FLOW_RESULTS)/3_place.odb: $(TOP_SCRIPTS)/scan.tcl $(TOP_SCRIPTS)/scan_enable.tcl
$(FLOW_RESULTS)/4_cts.odb: $(TOP_SCRIPTS)/clock_trunk.tcl $(TOP_SCRIPTS)/clock_arrivals.tcl $(TOP_SCRIPTS)/post_cts.tcl $(FLOW_REPO)/flow/common/post_cts.tcl
$(FLOW_RESULTS)/6_final.odb: $(wildcard $(FLOW_REPO)/build/flow/pcc_slice/results/6_final.gds)

# clock arrivals of a saved stage at both corners: slice pins, inside the slices, top registers
.PHONY: clock-report
clock-report:
	env -u FLOW_TEST_PORTS_FREE STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_WIRES=$(STAGE_WIRES) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT_CORNER=slow REPORT_LIBS='$(SLOW_CELL_LIBS) $(SLICE_VIEWS)/pcc_slice_slow.lib' REPORT_VIEW=$(SLICE_VIEWS)/pcc_slice_slow.lib \
	$(PNR_EXE) -exit $(TOP_SCRIPTS)/clock_report.tcl > $(FLOW_REPORTS)/$(STAGE)_clocks_slow.rpt 2>&1
	env -u FLOW_TEST_PORTS_FREE STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_WIRES=$(STAGE_WIRES) PLATFORM_DIR=$(PLATFORM_DIR) \
	REPORT_CORNER=fast REPORT_LIBS='$(FAST_CELL_LIBS) $(SLICE_VIEWS)/pcc_slice_fast.lib' REPORT_VIEW=$(SLICE_VIEWS)/pcc_slice_fast.lib \
	$(PNR_EXE) -exit $(TOP_SCRIPTS)/clock_report.tcl > $(FLOW_REPORTS)/$(STAGE)_clocks_fast.rpt 2>&1
	grep -hE "^(slow|fast) " $(FLOW_REPORTS)/$(STAGE)_clocks_slow.rpt $(FLOW_REPORTS)/$(STAGE)_clocks_fast.rpt

# ECO revision: the base top's database as it stands, with the ECO slice's views and GDS
TOP_ECO_BUILD := $(FLOW_REPO)/build/flow/pcc_top_eco
SLICE_ECO := $(FLOW_REPO)/build/flow/pcc_slice_eco
.PHONY: eco eco-gds
ifneq ($(FLOW_BUILD),$(TOP_ECO_BUILD))
eco: $(FLOW_RESULTS)/6_final.odb $(SLICE_ECO)/results/6_final.gds
	rm -rf $(TOP_ECO_BUILD) && cp -a $(FLOW_BUILD) $(TOP_ECO_BUILD)
	rm -rf $(TOP_ECO_BUILD)/views $(TOP_ECO_BUILD)/handoff
	$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk eco-gds LEVEL=pcc_top \
	  FLOW_BUILD=$(TOP_ECO_BUILD) SLICE_VIEWS=$(SLICE_ECO)/views
else
eco-gds:
	rm -f $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/results/6_final.gds
	$(ORFS) do-gds SLICE_VIEWS=$(SLICE_VIEWS) ADDITIONAL_GDS=$(SLICE_ECO)/results/6_final.gds
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/results/6_final.gds
endif
