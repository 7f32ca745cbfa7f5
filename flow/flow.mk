# Layout flow of one level: make -f flow/flow.mk TARGET LEVEL=pcc_slice|pcc_top
# Stages: synth floorplan place cts route final. Reports on a saved stage (STAGE=3_place):
# timing, check-floorplan, def, image. Slice views for the top: views; every hand-off
# file of a finished level: handoff.

LEVEL ?= pcc_slice
FLOW_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FLOW_REPO)/tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS ?= 8
LANES ?= 8
FLOW_VARIANT ?= base

FLOW_BUILD := $(FLOW_REPO)/build/flow/$(LEVEL)
FLOW_CONFIG := $(FLOW_REPO)/flow/$(LEVEL)/config.mk
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/$(LEVEL)/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/asap7/$(LEVEL)/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_BUILD)/logs/asap7/$(LEVEL)/$(FLOW_VARIANT)
FLOW_SDC := $(FLOW_REPO)/constraints/$(LEVEL)_func.sdc

# RTL in the order of the level's design file
DESIGN_JSON := $(FLOW_REPO)/designs/$(LEVEL).json
RTL_FILES ?= $(addprefix $(FLOW_REPO)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

# cells
# Platform bars plus DFFHQx4 (no scan twin) and the falling-edge flops. These go on the
# command line of the stock flow, whose platform file would overwrite them.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* *DC_ASAP7*
PNR_DONT_USE := $(DONT_USE_COMMON) ICG*
SYNTH_DONT_USE_CELLS := $(DONT_USE_COMMON) ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* $(SYNTH_DONT_USE_EXTRA)

# slow corner libraries for synthesis, macros last
NLDM := $(PLATFORM_DIR)/lib/NLDM
VT_TAGS := L R SL
SLOW_CELL_LIBS := $(foreach vt,$(VT_TAGS),$(NLDM)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
MACRO_NAMES := fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
MACRO_LIBS := $(foreach m,$(MACRO_NAMES),$(NLDM)/$(m).lib)
MACRO_LEFS := $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# level settings
ifeq ($(LEVEL),pcc_top)
SLICE_VIEWS := $(FLOW_REPO)/build/flow/pcc_slice/views
LEVEL_LIBS := $(SLICE_VIEWS)/pcc_slice_slow.lib
$(foreach corner,slow fast typ,$(eval LEVEL_LIBS_$(corner) := $(SLICE_VIEWS)/pcc_slice_$(corner).lib))
LEVEL_LEFS := $(SLICE_VIEWS)/pcc_slice.lef
LEVEL_BLACKBOXES := pcc_slice
LEVEL_PARAMETERS :=
$(LEVEL_LIBS) $(LEVEL_LEFS):
	$(MAKE) -f $(FLOW_REPO)/flow/flow.mk views LEVEL=pcc_slice
else
LEVEL_LIBS := $(MACRO_LIBS)
$(foreach corner,slow fast typ,$(eval LEVEL_LIBS_$(corner) := $(MACRO_LIBS)))
LEVEL_LEFS := $(MACRO_LEFS)
LEVEL_BLACKBOXES :=
LEVEL_PARAMETERS := LANES=$(LANES)
endif

# settings and targets of one level alone
-include $(FLOW_REPO)/flow/$(LEVEL)/level.mk

# stock flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_FLOW_ARGS)
export FLOW_REPO
export FLOW_SDC
export FLOW_TEST_PORTS_FREE = 1
export LANES
export SCAN_REPORT = $(FLOW_BUILD)/results/scan_chains.json

.PHONY: synth floorplan place cts route final views clean
synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(FLOW_SDC) $(FLOW_REPO)/constraints/pcc_common.sdc $(SYNTH_SCRIPT) $(LEVEL_LIBS)
	mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
	SYNTH_TOP=$(LEVEL) SYNTH_FILES='$(RTL_FILES)' SYNTH_SDC=$(FLOW_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS='$(SLOW_CELL_LIBS) $(LEVEL_LIBS)' SYNTH_LEFS='$(CELL_LEFS) $(LEVEL_LEFS)' \
	SYNTH_DONT_USE='$(SYNTH_DONT_USE_CELLS)' SYNTH_CLOCK_GATE=$(SYNTH_CLOCK_GATE) \
	SYNTH_CLOCK_GATE_MIN_BITS=$(SYNTH_CLOCK_GATE_MIN_BITS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_PARAMETERS='$(LEVEL_PARAMETERS)' SYNTH_BLACKBOXES='$(LEVEL_BLACKBOXES)' \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_RESULT_DIR=$(FLOW_RESULTS) SYNTH_REPORT_DIR=$(FLOW_REPORTS) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTH_RUN) > $(FLOW_LOGS)/1_2_yosys.log 2>&1 || (tail -30 $(FLOW_LOGS)/1_2_yosys.log; exit 1)
	echo 'source $(FLOW_SDC)' > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/results/1_synth.v

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(filter-out %/eco.tcl,$(wildcard $(FLOW_REPO)/flow/$(LEVEL)/*.tcl)) $(FLOW_REPO)/flow/common/tapcell.tcl $(FLOW_REPO)/flow/common/scan_swap.tcl $(FLOW_CONFIG)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_REPO)/flow/common/scan_stitch.tcl $(FLOW_REPO)/flow/common/repair_place.tcl
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_REPO)/flow/common/clock_wires.tcl $(FLOW_REPO)/flow/common/macro_clocks.tcl $(FLOW_REPO)/flow/common/post_cts.tcl
	$(ORFS) do-cts

# The routed database gets a timing ECO of its own before the final stage.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_REPO)/flow/common/timing_eco.tcl $(FLOW_REPO)/flow/common/eco_steps.tcl
	$(ORFS) do-route
	$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk timing-eco LEVEL=$(LEVEL) FLOW_BUILD=$(FLOW_BUILD)

# timing repair on the routed and filled database, written as 5_4_timing_eco and 5_route
ECO_LAYERS := $(if $(filter pcc_top,$(LEVEL)),M2-M7,M2-M6)
TIMING_FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))
.PHONY: timing-eco
timing-eco:
	ECO_START_ODB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_RESULT_ODB=$(FLOW_RESULTS)/5_4_timing_eco.odb \
	ECO_REPORTS=$(FLOW_REPORTS) ECO_THREADS=$(FLOW_THREADS) ECO_DONT_USE='$(PNR_DONT_USE)' \
	ECO_FILL_CELLS='$(TIMING_FILL_CELLS)' ECO_SIGNAL_LAYERS=$(ECO_LAYERS) ECO_CLOCK_LAYERS=M4-$(lastword $(subst -, ,$(ECO_LAYERS))) \
	PLATFORM_DIR=$(PLATFORM_DIR) SLOW_LIBS='$(SLOW_CELL_LIBS) $(LEVEL_LIBS_slow)' FAST_LIBS='$(FAST_CELL_LIBS) $(LEVEL_LIBS_fast)' \
	$(PNR_EXE) -exit $(FLOW_REPO)/flow/common/timing_eco.tcl > $(FLOW_LOGS)/5_4_timing_eco.log 2>&1 || (tail -30 $(FLOW_LOGS)/5_4_timing_eco.log; exit 1)
	grep -E "^(routed|worst slack|timing eco|repair changed)" $(FLOW_LOGS)/5_4_timing_eco.log
	cp $(FLOW_RESULTS)/5_4_timing_eco.odb $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_BUILD)/results/6_final.gds
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_BUILD)/results/6_final.v
	$(MAKE) -f $(FLOW_REPO)/flow/flow.mk def LEVEL=$(LEVEL) STAGE=6_final

clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# layout pictures: the router's database goes to DEF, which the open tools draw
STAGE ?= 3_place
IMAGE_RESOLUTION ?= $(if $(filter pcc_top,$(LEVEL)),1.2,0.28)
IMAGE_DIR := $(FLOW_BUILD)/images
.PHONY: def image timing check-floorplan views
# These targets read a saved stage as it stands, and build it only where it is missing.
# The netlist and DEFs are also copied to build/flow/LEVEL/results/, where the sign-off
# configurations read them.
HANDOFF := $(FLOW_BUILD)/results
STAGE_ODB := $(FLOW_RESULTS)/$(STAGE).odb
MISSING_STAGE := $(if $(wildcard $(STAGE_ODB)),,$(STAGE_ODB))
def: $(MISSING_STAGE)
	STAGE_ODB=$(STAGE_ODB) STAGE_DEF=$(FLOW_RESULTS)/$(STAGE).def \
	$(PNR_EXE) -exit $(FLOW_REPO)/flow/common/write_def.tcl > $(FLOW_LOGS)/write_def_$(STAGE).log 2>&1
	cp $(FLOW_RESULTS)/$(STAGE).def $(HANDOFF)/$(STAGE).def

image: def
	mkdir -p $(IMAGE_DIR)
	STAGE_DEF=$(FLOW_RESULTS)/$(STAGE).def IMAGE_PNG=$(IMAGE_DIR)/$(LEVEL)_$(STAGE).png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	IMAGE_LEFS='$(CELL_LEFS) $(LEVEL_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(FLOW_REPO)/flow/common/image.tcl > $(IMAGE_DIR)/$(LEVEL)_$(STAGE).log 2>&1

# timing of a saved stage in functional mode (case analysis on)
STAGE_CLOCKS ?= ideal
STAGE_WIRES ?= placement
FAST_CELL_LIBS := $(subst _SS_,_FF_,$(SLOW_CELL_LIBS))
timing: $(MISSING_STAGE)
	env -u FLOW_TEST_PORTS_FREE STAGE_ODB=$(FLOW_RESULTS)/$(STAGE).odb STAGE_CLOCKS=$(STAGE_CLOCKS) STAGE_WIRES=$(STAGE_WIRES) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS='$(SLOW_CELL_LIBS) $(LEVEL_LIBS)' FAST_LIBS='$(FAST_CELL_LIBS) $(subst _slow,_fast,$(LEVEL_LIBS))' \
	$(PNR_EXE) -exit $(FLOW_REPO)/flow/common/report_timing.tcl > $(FLOW_REPORTS)/$(STAGE)_timing.rpt 2>&1
	grep -E "^(tns|wns|worst slack)" $(FLOW_REPORTS)/$(STAGE)_timing.rpt

# floorplan and scan targets of the placed level
check-floorplan: $(MISSING_STAGE)
	CHECK_ODB=$(FLOW_RESULTS)/$(STAGE).odb CHECK_LEVEL=$(LEVEL) CHECK_MAX_LAYER=$(if $(filter pcc_top,$(LEVEL)),M7,M6) \
	CHECK_SUPPLY_LAYER=$(if $(filter pcc_top,$(LEVEL)),M9,M6) \
	$(PNR_EXE) -exit $(FLOW_REPO)/scripts/check_floorplan.tcl > $(FLOW_REPORTS)/$(STAGE)_floorplan.rpt 2>&1 || true
	grep -E "^(PASS|FAIL|NOTE|FLOORPLAN)" $(FLOW_REPORTS)/$(STAGE)_floorplan.rpt
	grep -q "^FLOORPLAN CHECK PASS" $(FLOW_REPORTS)/$(STAGE)_floorplan.rpt

# views of the slice for the top, from the finished layout with extracted wires
VIEW_STAGE ?= 6_final
VIEW_CLOCKS ?= propagated
VIEW_WIRES ?= $(if $(filter 5_route 6_final,$(VIEW_STAGE)),extracted,placement)
VIEW_DIR := $(FLOW_BUILD)/views
TYP_CELL_LIBS := $(subst _SS_,_TT_,$(SLOW_CELL_LIBS))
VIEW_ODB := $(FLOW_RESULTS)/$(VIEW_STAGE).odb
view_session = env -u FLOW_TEST_PORTS_FREE VIEW_ODB=$(VIEW_ODB) VIEW_CLOCKS=$(VIEW_CLOCKS) VIEW_WIRES=$(VIEW_WIRES) \
  VIEW_NAME=$(LEVEL)_$(1) VIEW_LIB=$(VIEW_DIR)/$(LEVEL)_$(1).lib VIEW_SPEF=$(VIEW_DIR)/$(LEVEL)_$(1).spef \
  VIEW_LIBS='$(2) $(LEVEL_LIBS_$(1))' PLATFORM_DIR=$(PLATFORM_DIR) $(3) \
  $(PNR_EXE) -exit $(FLOW_REPO)/flow/common/write_views.tcl > $(FLOW_LOGS)/views_$(1).log 2>&1
views: $(if $(wildcard $(VIEW_ODB)),,$(VIEW_ODB))
	mkdir -p $(VIEW_DIR)
	$(call view_session,slow,$(SLOW_CELL_LIBS),VIEW_LEF=$(VIEW_DIR)/$(LEVEL).lef VIEW_VERILOG=$(VIEW_DIR)/$(LEVEL).v)
	$(call view_session,fast,$(FAST_CELL_LIBS))
	$(call view_session,typ,$(TYP_CELL_LIBS))

# hand-off of the finished level: GDS, LEF, Liberty and SPEF of each corner, netlist, SDC
HANDOFF_DIR := $(FLOW_BUILD)/handoff
.PHONY: handoff
# An ECO build names its own finished database, which the stages of this flow must not remake.
HANDOFF_DATABASE ?= $(FLOW_RESULTS)/6_final.odb
handoff: $(HANDOFF_DATABASE)
	$(MAKE) --no-print-directory -f $(FLOW_REPO)/flow/flow.mk views LEVEL=$(LEVEL) VIEW_STAGE=6_final
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF_DIR)/$(LEVEL).gds
	cp $(VIEW_DIR)/$(LEVEL).lef $(VIEW_DIR)/$(LEVEL).v $(HANDOFF_DIR)/
	for corner in slow fast typ; do \
	  cp $(VIEW_DIR)/$(LEVEL)_$$corner.lib $(VIEW_DIR)/$(LEVEL)_$$corner.spef $(HANDOFF_DIR)/ || exit 1; \
	done
	cp $(FLOW_REPO)/constraints/$(LEVEL)_*.sdc $(FLOW_REPO)/constraints/pcc_common.sdc $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)

# equivalence of a saved stage with the RTL
include $(FLOW_REPO)/tools/equivalence.mk
