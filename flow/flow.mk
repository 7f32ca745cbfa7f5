# Layout flow of one level: make -f flow/flow.mk TARGET LEVEL=pcc_slice|pcc_top
# Targets: synth floorplan place cts route final views, and clean.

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

RTL_FILES ?= $(FLOW_REPO)/rtl/pcc_pkg.sv $(sort $(filter-out %/pcc_pkg.sv,$(wildcard $(FLOW_REPO)/rtl/*.sv)))

# cells
# Platform bars plus DFFHQx4 (no scan twin) and the falling-edge flops. These go on the
# command line of the stock flow, whose platform file would overwrite them.
DONT_USE_COMMON := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* *DC_ASAP7*
PNR_DONT_USE := $(DONT_USE_COMMON) ICG*
SYNTH_DONT_USE_CELLS := $(DONT_USE_COMMON) ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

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
LEVEL_LEFS := $(SLICE_VIEWS)/pcc_slice.lef
LEVEL_BLACKBOXES := pcc_slice
LEVEL_PARAMETERS :=
else
LEVEL_LIBS := $(MACRO_LIBS)
LEVEL_LEFS := $(MACRO_LEFS)
LEVEL_BLACKBOXES :=
LEVEL_PARAMETERS := LANES=$(LANES)
endif

# stock flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(PNR_DONT_USE)' $(PNR_FLOW_ARGS)
export FLOW_REPO
export FLOW_SDC
export FLOW_TEST_PORTS_FREE = 1
export LANES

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

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(wildcard $(FLOW_REPO)/flow/$(LEVEL)/*.tcl $(FLOW_REPO)/flow/common/*.tcl) $(FLOW_CONFIG)
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-route

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish

clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# layout pictures: the router's database goes to DEF, which the open tools draw
STAGE ?= 3_place
IMAGE_RESOLUTION ?= 0.25
IMAGE_DIR := $(FLOW_BUILD)/images
.PHONY: def image
def: $(FLOW_RESULTS)/$(STAGE).def
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(PNR_EXE) -exit $(FLOW_REPO)/flow/common/write_def.tcl > $(FLOW_LOGS)/write_def_$*.log 2>&1

image: $(FLOW_RESULTS)/$(STAGE).def
	mkdir -p $(IMAGE_DIR)
	STAGE_DEF=$< IMAGE_PNG=$(IMAGE_DIR)/$(LEVEL)_$(STAGE).png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	IMAGE_LEFS='$(CELL_LEFS) $(LEVEL_LEFS)' QT_QPA_PLATFORM=offscreen \
	openroad -no_init -exit $(FLOW_REPO)/flow/common/image.tcl > $(IMAGE_DIR)/$(LEVEL)_$(STAGE).log 2>&1
